#!/usr/bin/env python3
# =============================================================================
# chf40_vectors.py  chf unit vectors at five slices (40 taps)
# =============================================================================
"""Writes the chf_tb vectors of tb/unit/backend_vectors.py with the reference
model's channel filter set to five slices, for chf_tb with SLICES = 5.

Usage: chf40_vectors.py OUTDIR [SEED]
"""

import os
import sys

import numpy as np

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(root, "model"))
sys.path.insert(0, os.path.join(root, "tb", "unit"))
import btrx_model as model  # noqa: E402
import backend_vectors  # noqa: E402

model.CF_MACS = 5
model.CHF_TAPS = 8 * model.CF_MACS

folder = os.path.join(sys.argv[1], "chf")
os.makedirs(folder, exist_ok=True)
backend_vectors.chf_case(folder, np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1))
