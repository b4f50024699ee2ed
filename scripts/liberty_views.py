#!/usr/bin/env python3
# ==============================================================================
# liberty_views.py : early and late block models in Liberty
# ==============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

SIDES = ("early", "late")
EDGES = {"rise": "rising_edge", "fall": "falling_edge"}
OPERATING = ("nom_process", "nom_temperature", "nom_voltage")


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Figures of the model session
# ------------------------------------------------------------------------------

def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ModelError(f"{where}: not a number: {text!r}")


def read_figures(path):
    """The model session's table: clocks, tree arrivals, input checks, output arrivals by load."""
    figures = {"clocks": {}, "trees": {}, "inputs": {}, "outputs": {}, "loads": None}
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path} line {count}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "library" and len(fields) == 3:
            figures["corner"], figures["cell_library"] = fields[1], fields[2]
        elif kind == "cell" and len(fields) == 3:
            figures["cell"], figures["area"] = fields[1], number(fields[2], where)
        elif kind == "clock" and len(fields) == 4:
            figures["clocks"][fields[1]] = (number(fields[2], where), fields[3])
        elif kind == "tree" and len(fields) == 7:
            figures["trees"][fields[1]] = [int(fields[2])] + [number(value, where) for value in fields[3:]]
        elif kind == "input" and len(fields) in (4, 8):
            name, load, clock = fields[1], number(fields[2], where), fields[3]
            checks = [number(value, where) for value in fields[4:]] if len(fields) == 8 else [None] * 4
            figures["inputs"][name] = (load, clock, checks)
        elif kind == "loads" and len(fields) > 1:
            figures["loads"] = [number(value, where) for value in fields[1:]]
        elif kind == "output" and len(fields) >= 7 and figures["loads"]:
            load = number(fields[2], where)
            slews = [number(value, where) for value in fields[3:7]]
            arrivals = {}
            for item in fields[7:]:
                match = re.fullmatch(r"(register|input),([^,=]+),(rise|fall),(rise|fall),(min|max)=(\S+)", item)
                if not match:
                    raise ModelError(f"{where}: arrival not understood: {item!r}")
                arrivals[match.groups()[:5]] = number(match.group(6), where)
            figures["outputs"].setdefault(fields[1], {})[load] = (slews, arrivals)
        else:
            raise ModelError(f"{where}: line not understood: {line[:60]!r}")
    for key in ("corner", "cell"):
        if key not in figures:
            raise ModelError(f"{path}: no {key} line")
    if not figures["clocks"] or not figures["inputs"] or not figures["outputs"]:
        raise ModelError(f"{path}: no clocks, inputs or outputs")
    return figures


def operating_conditions(path):
    """nom_process, nom_temperature and nom_voltage of the corner's cell library."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    found = {}
    for key in OPERATING:
        match = re.search(rf"\b{key}\s*:\s*([-\d.eE+]+)\s*;", head)
        if not match:
            raise ModelError(f"{path}: no {key}")
        found[key] = float(match.group(1))
    return found


# ------------------------------------------------------------------------------
# Model of one side
# ------------------------------------------------------------------------------

def port_order(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def output_arcs(name, by_load, loads, side):
    """Clock-to-output arcs of one output, from the early or the late arrivals, by load."""
    extreme = "min" if side == "early" else "max"
    slew_index = {"rise": 0 if side == "early" else 2, "fall": 1 if side == "early" else 3}
    missing = [load for load in loads if load not in by_load]
    if missing:
        raise ModelError(f"{name}: no figures at {missing} fF")
    launches = set()
    for _, arrivals in by_load.values():
        for kind, clock, edge, _, _ in arrivals:
            if kind == "input":
                raise ModelError(f"{name}: a path from an input delay of {clock} reaches it, "
                                 "which a clock-to-output arc cannot model")
            launches.add((clock, edge))
    arcs = []
    for clock, edge in sorted(launches):
        tables = {}
        for rf in ("rise", "fall"):
            delays = [by_load[load][1].get(("register", clock, edge, rf, extreme)) for load in loads]
            slews = [by_load[load][0][slew_index[rf]] for load in loads]
            if all(delay is None for delay in delays):
                continue
            if None in delays or None in slews:
                raise ModelError(f"{name}: {rf} from {clock} {edge} lacks a delay or slew at some loads")
            tables[rf] = (delays, slews)
        if tables:
            arcs.append((clock, edge, tables))
    return arcs


def build_model(figures, side):
    if side not in SIDES:
        raise ModelError(f"no side {side}")
    clock_port = {clock: port for clock, (_, port) in figures["clocks"].items()}
    pins = {}
    for name, (load, clock, checks) in figures["inputs"].items():
        pin = {"direction": "input", "capacitance": load, "timing": []}
        if clock == "clock":
            clock_name = next((key for key, port in clock_port.items() if port == name), None)
            tree = figures["trees"].get(clock_name)
            if tree is None or None in tree[1:]:
                raise ModelError(f"{name}: clock port without tree arrivals")
            pin["clock"] = True
            pin["timing"] = [("min_clock_tree_path", None, {"cell_rise": tree[1], "cell_fall": tree[2]}),
                             ("max_clock_tree_path", None, {"cell_rise": tree[3], "cell_fall": tree[4]})]
        elif clock == "several":
            raise ModelError(f"{name}: input delays of several clocks")
        elif clock not in ("none", "unread"):
            if clock not in clock_port:
                raise ModelError(f"{name}: clock {clock} has no port")
            for role, (rise, fall) in (("hold_rising", checks[2:]), ("setup_rising", checks[:2])):
                values = {key: value for key, value in (("rise_constraint", rise), ("fall_constraint", fall))
                          if value is not None}
                if values:
                    pin["timing"].append((role, clock_port[clock], values))
        pins[name] = pin
    # Outputs carry no pin capacitance: their arcs already hold the block's
    # wire to the pin, and OpenSTA adds an output pin's capacitance to the
    # top's load
    loads = figures["loads"]
    for name, by_load in figures["outputs"].items():
        pin = {"direction": "output", "timing": []}
        for clock, edge, tables in output_arcs(name, by_load, loads, side):
            if clock not in clock_port:
                raise ModelError(f"{name}: clock {clock} has no port")
            pin["timing"].append((EDGES[edge], clock_port[clock], tables))
        pins[name] = pin
    return {"library": f"{figures['cell']}_{figures['corner']}_{side}", "cell": figures["cell"],
            "area": figures["area"], "loads": loads, "pins": pins}


# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

def values_text(values, digits=3):
    return ", ".join(f"{value:.{digits}f}" for value in values)


def pin_text(name, pin, indent):
    pad = " " * indent
    lines = [f'{pad}pin("{name}") {{', f"{pad}  direction : {pin['direction']};"]
    if pin.get("clock"):
        lines.append(f"{pad}  clock : true;")
    if "capacitance" in pin:
        lines.append(f"{pad}  capacitance : {pin['capacitance']:.4f};")
    for role, related, tables in pin["timing"]:
        lines.append(f"{pad}  timing() {{")
        if related:
            lines.append(f'{pad}    related_pin : "{related}";')
        lines.append(f"{pad}    timing_type : {role};")
        if role.endswith("clock_tree_path"):
            lines.append(f"{pad}    timing_sense : positive_unate;")
        if role.endswith("_edge"):
            for rf in ("rise", "fall"):
                if rf not in tables:
                    continue
                delays, slews = tables[rf]
                for table, values in ((f"cell_{rf}", delays), (f"{rf}_transition", slews)):
                    lines += [f"{pad}    {table}(load_table) {{",
                              f'{pad}      values("{values_text(values)}");',
                              f"{pad}    }}"]
        else:
            for table, value in tables.items():
                lines += [f"{pad}    {table}(scalar) {{", f'{pad}      values("{value:.3f}");', f"{pad}    }}"]
        lines.append(f"{pad}  }}")
    lines.append(f"{pad}}}")
    return lines


def liberty_text(model, operating, comment):
    lines = [f"library ({model['library']}) {{",
             f'  comment : "{comment}";',
             "  delay_model : table_lookup;",
             '  time_unit : "1ps";',
             "  capacitive_load_unit (1, ff);",
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1pW";']
    for key in ("input_threshold_pct", "output_threshold_pct"):
        lines += [f"  {key}_rise : 50;", f"  {key}_fall : 50;"]
    lines += ["  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
              "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
              "  slew_derate_from_library : 1.0;"]
    lines += [f"  {key} : {operating[key]:g};" for key in OPERATING]
    lines += ["  lu_table_template(load_table) {",
              "    variable_1 : total_output_net_capacitance;",
              f'    index_1("{values_text(model["loads"], 4)}");',
              "  }"]

    buses, singles = {}, []
    for name in model["pins"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(name)
        else:
            singles.append(name)
    for bus in sorted(buses):
        indices = [-port_order(name)[1] for name in buses[bus]]
        lines += [f'  type ("{bus}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(indices)};", f"    bit_from : {max(indices)};",
                  f"    bit_to : {min(indices)};", "  }"]
        if len(indices) != max(indices) - min(indices) + 1:
            raise ModelError(f"bus {bus} has gaps")

    lines += [f'  cell ("{model["cell"]}") {{', f"    area : {model['area']:.3f};", "    is_macro_cell : true;"]
    for name in sorted(singles):
        lines += pin_text(name, model["pins"][name], 4)
    for bus in sorted(buses):
        directions = {model["pins"][name]["direction"] for name in buses[bus]}
        if len(directions) != 1:
            raise ModelError(f"bus {bus} mixes directions")
        lines += [f'    bus("{bus}") {{', f"      bus_type : {bus};", f"      direction : {directions.pop()};"]
        for name in sorted(buses[bus], key=port_order):
            lines += pin_text(name, model["pins"][name], 6)
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Reading back
# ------------------------------------------------------------------------------

def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"unbalanced braces after offset {opening}")


def timing_groups(text):
    """(pin, related pin, timing type, start, end) of every timing group of a Liberty text."""
    groups = []
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        pin_end = closing_brace(text, pin.end() - 1)
        position = pin.end()
        while True:
            timing = re.compile(r"\btiming\(\)\s*\{").search(text, position, pin_end)
            if not timing:
                break
            end = closing_brace(text, timing.end() - 1)
            body = text[timing.start():end]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            role = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not role:
                raise ModelError(f"timing group of {pin.group(1)} without timing_type")
            groups.append((pin.group(1), related.group(1) if related else "", role.group(1), timing.start(), end))
            position = end
    return groups


COMMENTS = {
    "early": "early arrivals of the block with its derates: min clock-to-output arcs",
    "late": "late arrivals of the block with its derates: max clock-to-output arcs",
}


def write_model(figures_path, side, out, cell_library=None):
    figures = read_figures(figures_path)
    operating = operating_conditions(cell_library or figures["cell_library"])
    text = liberty_text(build_model(figures, side), operating, COMMENTS[side])
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the block's early or late Liberty model")
    parser.add_argument("figures", help="table of the model session")
    parser.add_argument("--side", choices=SIDES, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-library", help="library whose operating conditions the model takes")
    args = parser.parse_args()
    try:
        write_model(args.figures, args.side, args.out, args.cell_library)
    except (OSError, ModelError) as error:
        print(f"liberty_views: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
