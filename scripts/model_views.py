#!/usr/bin/env python3
# =============================================================================
# model_views.py  late and early timing models from the tool's model
# =============================================================================

import argparse
import re
import sys

# Agreement asked of the measurement without derates and the tool's arcs
MATCH_PS = 0.05

# The combinational arcs run from rst_cfg_n through standard cells alone,
# which the SDC derates uniformly, so their tables are scaled.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


def read_measure(path):
    checks, outputs, trees = {}, {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "check" and len(words) == 6:
                _, port, clock, role, transition, value = words
                checks[(port, clock, role, transition)] = float(value)
            elif words[0] == "output" and len(words) == 6:
                _, port, clock, side, transition, value = words
                outputs[(port, clock, side, transition)] = float(value)
            elif words[0] == "tree" and len(words) == 6:
                _, clock, side, transition, value, register = words
                trees[(clock, side, transition)] = (float(value), register)
            else:
                sys.exit(f"FAIL model views: unread line in {path}: {line.strip()}")
    return checks, outputs, trees


def interpolate(index, values, load):
    """Linear in load between the two nearest points, as OpenSTA reads a table."""
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[lower], index[lower + 1]
    y0, y1 = values[lower], values[lower + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def join(values):
    return ",".join(f"{value:.5f}" for value in values)


class Model:
    def __init__(self, path, derated, nominal, name):
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.checks, self.outputs, self.trees = read_measure(derated)
        self.nominal_checks, self.nominal_outputs, _ = read_measure(nominal)
        self.name = name
        self.failures = []
        self.counts = {}

    def count(self, kind):
        self.counts[kind] = self.counts.get(kind, 0) + 1

    def fail(self, message):
        self.failures.append(message)

    def check_value(self, pin, related, role, transition, value, side):
        key = (pin, related, role, transition)
        if key not in self.checks or key not in self.nominal_checks:
            self.fail(f"{role} {transition} of {pin} to {related}: not measured")
            return value
        if abs(self.nominal_checks[key] - value) > MATCH_PS:
            self.fail(f"{role} {transition} of {pin} to {related}: tool {value:.5f}, "
                      f"measured without derates {self.nominal_checks[key]:.5f} ps")
            return value
        self.count(f"{role} arcs")
        return self.checks[key]

    def output_values(self, pin, related, transition, index, values, capacitance, side):
        nominal = self.nominal_outputs.get((pin, related, "max", transition))
        derated = self.outputs.get((pin, related, "max" if side == "late" else "min", transition))
        if nominal is None or derated is None:
            self.fail(f"clock to output {transition} of {pin} from {related}: not measured")
            return values
        tool = interpolate(index, values, capacitance)
        if abs(tool - nominal) > MATCH_PS:
            self.fail(f"clock to output {transition} of {pin} from {related}: tool {tool:.5f}, "
                      f"measured without derates {nominal:.5f} ps")
            return values
        self.count("clock-to-output arcs")
        return [value + derated - nominal for value in values]

    def write(self, path, side):
        """Write the late (side 'late') or early model."""
        library = self.name if side == "late" else f"{self.name}_early"
        output = []
        pin = related = kind = table = None
        capacitance = 0.0
        index = None
        for line in self.lines:
            text = line
            match = re.match(r"^library \((\S+)\) \{", line)
            if match:
                text = f"library ({library}) {{"
            match = re.match(r'^\s*pin\("([^"]+)"\) \{', line)
            if match:
                pin, related, kind = match.group(1), None, None
            match = re.match(r"^\s*capacitance : (\S+);", line)
            if match:
                capacitance = float(match.group(1))
            match = re.match(r'^\s*related_pin : "([^"]+)";', line)
            if match:
                related = match.group(1)
            match = re.match(r"^\s*timing_type : (\S+);", line)
            if match:
                kind = match.group(1)
            match = re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
            if match:
                table, index = match.group(1), None
            match = re.match(r'^\s*index_1\("([^"]*)"\);', line)
            if match:
                index = numbers(match.group(1))
            match = re.match(r'^(\s*)values\("([^"]*)"\);', line)
            if match and table:
                values = numbers(match.group(2))
                transition = "rise" if "rise" in table else "fall"
                if kind in ("setup_rising", "hold_rising") and table.endswith("constraint"):
                    role = "setup" if kind == "setup_rising" else "hold"
                    values = [self.check_value(pin, related, role, transition, values[0], side)]
                elif kind == "rising_edge" and table.startswith("cell_"):
                    values = self.output_values(pin, related, transition, index, values, capacitance, side)
                elif kind == "combinational" and table.startswith("cell_"):
                    factor = LATE_DERATE if side == "late" else EARLY_DERATE
                    values = [value * factor for value in values]
                    self.count("combinational arcs")
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree_side = "min" if kind.startswith("min") else "max"
                    found = self.trees.get((pin, tree_side, transition))
                    if found is None:
                        self.fail(f"{kind} {transition} of {pin}: no reference register measured")
                    else:
                        values = [found[0]]
                        self.count("clock tree paths")
                elif table.endswith("transition"):
                    pass
                else:
                    self.fail(f"{kind} {table} of {pin}: an arc that is not rewritten")
                text = f'{match.group(1)}values("{join(values)}");'
                table = None
            output.append(text)
        with open(path, "w") as file:
            file.write("\n".join(output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tool", help="model written by write_timing_model")
    parser.add_argument("derated", help="measurement with the block's derates")
    parser.add_argument("nominal", help="measurement without derates")
    parser.add_argument("--name", required=True, help="library name of the late model")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    model = Model(args.tool, args.derated, args.nominal, args.name)
    model.write(args.late, "late")
    counts = dict(model.counts)
    model.counts = {}
    model.write(args.early, "early")
    for failure in dict.fromkeys(model.failures):
        print(f"FAIL model views {args.name}: {failure}")
    if model.failures:
        sys.exit(1)
    for (clock, side, transition), (value, register) in sorted(model.trees.items()):
        if transition == "rise":
            print(f"INFO model views {args.name}: {side}_clock_tree_path of {clock} {value:.2f} ps at {register}")
    summary = ", ".join(f"{number} {kind}" for kind, number in counts.items())
    print(f"PASS model views {args.name}: {summary} rewritten with the block's derates")


if __name__ == "__main__":
    main()
