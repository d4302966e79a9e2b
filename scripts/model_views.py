#!/usr/bin/env python3
# =============================================================================
# model_views.py  late and early timing models from the tool's model
# =============================================================================
# The tool's arcs are nominal and count from the model's pins under fixed
# port transitions. The models are written instead from the block's port
# timing as signed off (the driven measurement: the mode's derates, and the
# specification's driving cell at every input, through the port net's wire).
# A top computes that driving cell's delay into the model's pin capacitance,
# lumped, which is taken off here: the top then reads each port as the block
# is signed off, for that driver. Another driver is timed into the pin
# capacitance by the top, without the port net's wire resistance.

import argparse
import gzip
import re
import sys

# Agreement asked of the measurement without derates and the tool's arcs
MATCH_PS = 0.05

# The combinational arcs run from rst_cfg_n through standard cells alone,
# which the SDC derates uniformly, so their tables are scaled.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


def read_sdc_driver(path):
    """The driving cell, the port load and the cell derates of a mode's SDC."""
    with open(path) as file:
        text = file.read()
    drivers = re.findall(r"^\s*set_driving_cell\s+(.*)$", text, re.M)
    loads = re.findall(r"^\s*set_load\s+(.*)$", text, re.M)
    if len(drivers) != 1 or len(loads) != 1:
        sys.exit(f"FAIL model views: {path} holds {len(drivers)} set_driving_cell and {len(loads)} set_load lines, not one each")
    match = re.fullmatch(r"-lib_cell (\S+) -pin (\S+) \[all_inputs\]", drivers[0].strip())
    if not match:
        sys.exit(f"FAIL model views: unread set_driving_cell in {path}: {drivers[0].strip()}")
    cell, pin = match.groups()
    match = re.fullmatch(r"([0-9.]+) \[get_ports \*\]", loads[0].strip())
    if not match:
        sys.exit(f"FAIL model views: unread set_load in {path}: {loads[0].strip()}")
    load = float(match.group(1))
    derates = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", text, re.M):
        if side in derates:
            sys.exit(f"FAIL model views: two {side} cell derates in {path}")
        derates[side] = float(value)
    if set(derates) != {"early", "late"}:
        sys.exit(f"FAIL model views: no early and late cell derate for every cell in {path}")
    return cell, pin, load, derates


def read_driver_tables(libraries, cell, pin):
    """cell_rise and cell_fall of the driving cell's arc to its output pin."""
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            text = file.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        block = text[start:end if end > 0 else len(text)]
        pin_start = block.find(f"pin ({pin})")
        if pin_start < 0:
            sys.exit(f"FAIL model views: {cell} in {library} has no pin {pin}")
        block = block[pin_start:]
        tables = {}
        for name in ("cell_rise", "cell_fall"):
            match = re.search(name + r"\s*\((\w+)\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", block)
            if not match:
                sys.exit(f"FAIL model views: no {name} table of {cell}/{pin} in {library}")
            template, first, second, rows = match.groups()
            variables = re.search(r"lu_table_template \(" + template + r"\)\s*\{\s*variable_1\s*:\s*(\w+);\s*variable_2\s*:\s*(\w+);", text)
            if not variables or variables.groups() != ("input_net_transition", "total_output_net_capacitance"):
                sys.exit(f"FAIL model views: {name} of {cell} in {library} is not indexed by transition and load")
            values = [numbers(row) for row in re.findall(r'"([^"]*)"', rows)]
            tables[name] = (numbers(first), numbers(second), values)
        return tables
    sys.exit(f"FAIL model views: no library of {' '.join(libraries)} has {cell}")


def segment(index, value):
    if value <= index[0]:
        return 0
    if value >= index[-1]:
        return len(index) - 2
    return max(i for i in range(len(index) - 1) if index[i] <= value)


def lookup(table, transition, load):
    """Bilinear in transition and load, extrapolated beyond the axes, as OpenSTA reads a table."""
    first, second, values = table
    i, j = segment(first, transition), segment(second, load)
    fx = (transition - first[i]) / (first[i + 1] - first[i])
    fy = (load - second[j]) / (second[j + 1] - second[j])
    return ((1 - fx) * (1 - fy) * values[i][j] + fx * (1 - fy) * values[i + 1][j]
            + (1 - fx) * fy * values[i][j + 1] + fx * fy * values[i + 1][j + 1])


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
    def __init__(self, path, driven, nominal, name, driver):
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.checks, self.outputs, self.trees = read_measure(driven)
        self.nominal_checks, self.nominal_outputs, _ = read_measure(nominal)
        self.name = name
        self.failures = []
        self.counts = {}
        self.capacitance = {}
        pin = None
        for line in self.lines:
            match = re.match(r'^\s*pin\("([^"]+)"\) \{', line)
            if match:
                pin = match.group(1)
            match = re.match(r"^\s*capacitance : (\S+);", line)
            if match and pin is not None:
                self.capacitance[pin] = float(match.group(1))
        self.driver_tables, self.port_load, self.derates = driver
        self.written_trees = {}

    def drive(self, port, side, transition):
        """The driving cell's delay at a top's port into the model's pin, as
        OpenSTA times it: its delay at the load less its delay unloaded, at
        no input transition, derated like the block's cells."""
        if port not in self.capacitance:
            self.fail(f"no capacitance of pin {port}")
            return 0.0
        table = self.driver_tables["cell_rise" if transition == "rise" else "cell_fall"]
        load = self.capacitance[port] + self.port_load
        return self.derates[side] * (lookup(table, 0.0, load) - lookup(table, 0.0, 0.0))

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
        # The setup margin counts the data late and the capture clock early,
        # and hold the other way round; the capture edge rises.
        if role == "setup":
            return self.checks[key] - self.drive(pin, "late", transition) + self.drive(related, "early", "rise")
        return self.checks[key] - self.drive(related, "late", "rise") + self.drive(pin, "early", transition)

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
        derated -= self.drive(related, side, "rise")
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
                        values = [found[0] - self.drive(pin, "early" if tree_side == "min" else "late", transition)]
                        self.written_trees[(pin, tree_side, transition)] = (values[0], found[1])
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
    parser.add_argument("driven", help="measurement as signed off, with derates and driving cells")
    parser.add_argument("nominal", help="measurement without derates at the tool's port transitions")
    parser.add_argument("--sdc", required=True, help="the mode's SDC, for its driving cell, port load and derates")
    parser.add_argument("--libs", required=True, help="the corner's Liberty files, one of which holds the driving cell")
    parser.add_argument("--name", required=True, help="library name of the late model")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    cell, pin, load, derates = read_sdc_driver(args.sdc)
    tables = read_driver_tables(args.libs.split(), cell, pin)
    model = Model(args.tool, args.driven, args.nominal, args.name, (tables, load, derates))
    model.driver_name = cell
    model.write(args.late, "late")
    counts = dict(model.counts)
    model.counts = {}
    model.write(args.early, "early")
    for failure in dict.fromkeys(model.failures):
        print(f"FAIL model views {args.name}: {failure}")
    if model.failures:
        sys.exit(1)
    for (clock, side, transition), (value, register) in sorted(model.written_trees.items()):
        if transition == "rise":
            print(f"INFO model views {args.name}: {side}_clock_tree_path of {clock} {value:.2f} ps "
                  f"({model.trees[(clock, side, transition)][0]:.2f} ps from the driver's input) at {register}")
    summary = ", ".join(f"{number} {kind}" for kind, number in counts.items())
    print(f"PASS model views {args.name}: {summary} rewritten from the block's timing as signed off, "
          f"less the top's {model.driver_name} delay into each pin")


if __name__ == "__main__":
    main()
