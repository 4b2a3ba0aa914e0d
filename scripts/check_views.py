#!/usr/bin/env python3
"""Hand-off views of a build: pins of the LEF, netlist and Liberty agree, and each corner and mode is its own."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

# Nominal conditions of the kit's corners, which each Liberty view must carry
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# Mode straps that each mode's SDC must hold, (test_mode, scan_en), where free is no case analysis
MODE_STRAPS = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("1", "0"), "scan": ("1", "free")}

# Least spread of total wire capacitance, and of each output's clock-to-output delay, between
# neighbouring corners
MIN_SPREAD = 0.05


class ViewError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(msb) <= int(lsb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def section(path, pattern, what):
    match = re.search(pattern, path.read_text(), re.M | re.S)
    if not match:
        raise ViewError(f"{path.name}: no {what}")
    return match


def lef_pins(path, design):
    name = re.escape(design)
    macro = section(path, rf"^MACRO\s+{name}\s*$(.*?)^END\s+{name}\s*$", f"MACRO {design}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        body = match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not direction:
            raise ViewError(f"{path.name}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = direction.group(1).lower()
    return pins


def netlist_ports(path, design):
    module = section(path, rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", f"module {design}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\"), msb, lsb):
                ports[bit] = direction
    listed = {name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()}
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if listed != declared:
        raise ViewError(f"{path.name}: port list and declarations differ: {sorted(listed ^ declared)}")
    return ports


def liberty_view(path, design):
    text = path.read_text()
    cell = section(path, rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', f"cell {design}")
    conditions = []
    for key in ("nom_voltage", "nom_temperature"):
        value = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)", text, re.M)
        if not value:
            raise ViewError(f"{path.name}: no {key}")
        conditions.append(float(value.group(1)))
    pins = {}
    delays = {}
    body = text[cell.end():]
    starts = list(re.finditer(r'(?<!pg_)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body))
    for match, following in zip(starts, starts[1:] + [None]):
        pins[match.group(1)] = match.group(2)
        block = body[match.end():following.start() if following else len(body)]
        period = re.search(r"timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*\"\s*([-\d.eE+]+)", block, re.S)
        if period:
            delays[f"{match.group(1)} minimum period"] = float(period.group(1))
        if match.group(2) != "output":
            continue
        values = []
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", block):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table.group(1))]
        if values:
            delays[f"{match.group(1)} delay"] = max(values)
    return pins, tuple(conditions), delays


def spef_capacitance(path, design):
    """Total capacitance of every net in pF, and the set of nets."""
    scale = None
    total = 0.0
    names = {}
    nets = set()
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN ") and line.split(None, 1)[1].strip().strip('"') != design:
                raise ViewError(f"{path.name}: design is not {design}")
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, net, capacitance = line.split()[:3]
                nets.add(names.get(net, net))
                total += float(capacitance)
            elif line.startswith("*") and not nets:
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
    if scale is None:
        raise ViewError(f"{path.name}: no capacitance unit")
    if not nets:
        raise ViewError(f"{path.name}: no nets")
    return total * scale, nets


def sdc_straps(path):
    text = path.read_text()
    if "create_clock" not in text:
        raise ViewError(f"{path.name}: no clock")
    straps = []
    for port in ("test_mode", "scan_en"):
        case = re.search(rf"^set_case_analysis\s+(\d)\s+\[get_ports\s+\{{?{port}\}}?\]", text, re.M)
        if case:
            straps.append(case.group(1))
        elif port == "scan_en":
            straps.append("free")
        else:
            raise ViewError(f"{path.name}: no case analysis on {port}")
    return tuple(straps)


def check(directory, design, corners, modes):
    """Every fault found, as lines; an empty list passes."""
    faults = []
    views = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.scan"]
    views += [f"{design}.{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    views += [f"{design}.{mode}.sdc" for mode in modes]
    for view in views:
        path = directory / view
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{view}: missing or empty")
    if faults:
        return faults

    def attempt(function, *arguments):
        try:
            return function(*arguments)
        except ViewError as error:
            faults.append(str(error))
            return None

    # Pins of every view against the netlist's ports
    ports = attempt(netlist_ports, directory / f"{design}.v", design)
    others = {f"{design}.lef": attempt(lef_pins, directory / f"{design}.lef", design)}
    output_delays = {}
    for corner in corners:
        view = attempt(liberty_view, directory / f"{design}.{corner}.lib", design)
        if view:
            pins, conditions, output_delays[corner] = view
            others[f"{design}.{corner}.lib"] = pins
            expected = CORNER_CONDITIONS.get(corner)
            if expected and any(abs(a - b) > 1e-3 for a, b in zip(conditions, expected)):
                faults.append(f"{design}.{corner}.lib: timed at {conditions[0]} V, {conditions[1]} C, not the {corner} corner")
    if ports is not None:
        for view, pins in others.items():
            if pins is None:
                continue
            for name in sorted(set(ports) - set(pins)):
                faults.append(f"{view}: no pin {name}")
            for name in sorted(set(pins) - set(ports)):
                faults.append(f"{view}: pin {name} is no port of the netlist")
            for name in sorted(set(pins) & set(ports)):
                if pins[name] != ports[name]:
                    faults.append(f"{view}: pin {name} is {pins[name]}, the netlist's port {ports[name]}")

    # Delays: every output's delay and every clock's minimum period longer at each corner than at the
    # next faster one, which a view written with another corner's libraries also loaded need not give
    for corner, delays in output_delays.items():
        if not any(key.endswith(" delay") for key in delays):
            faults.append(f"{design}.{corner}.lib: no output has a delay table")
    order = [corner for corner in ("slow", "typ", "fast") if output_delays.get(corner)]
    for slower, faster in zip(order, order[1:]):
        for key in sorted(set(output_delays[slower]) & set(output_delays[faster])):
            slow, fast = output_delays[slower][key], output_delays[faster][key]
            if fast > slow * (1 - MIN_SPREAD):
                faults.append(f"{design}.{faster}.lib: {key} {fast:.3f} ns is not {MIN_SPREAD:.0%} under "
                              f"{design}.{slower}.lib's {slow:.3f} ns")

    # Parasitics: the same nets at every corner, and capacitance in the corners' order
    extracted = {}
    for corner in corners:
        result = attempt(spef_capacitance, directory / f"{design}.{corner}.spef", design)
        if result:
            extracted[corner] = result
    order = [corner for corner in ("slow", "typ", "fast") if corner in extracted]
    for corner in extracted:
        if extracted[corner][1] != extracted[order[0]][1]:
            faults.append(f"{design}.{corner}.spef: other nets than {design}.{order[0]}.spef")
    for higher, lower in zip(order, order[1:]):
        high, low = extracted[higher][0], extracted[lower][0]
        if high < low * (1 + MIN_SPREAD):
            faults.append(f"{design}.{higher}.spef ({high:.1f} pF) is not {MIN_SPREAD:.0%} over {design}.{lower}.spef ({low:.1f} pF)")

    # Constraints: each mode's straps
    for mode in modes:
        straps = attempt(sdc_straps, directory / f"{design}.{mode}.sdc")
        if straps and mode in MODE_STRAPS and straps != MODE_STRAPS[mode]:
            faults.append(f"{design}.{mode}.sdc: test_mode {straps[0]} and scan_en {straps[1]} are not the {mode} mode's")
    return faults


def summary(directory, design, corners):
    lines = []
    for corner in corners:
        capacitance, nets = spef_capacitance(directory / f"{design}.{corner}.spef", design)
        lines.append(f"{design}.{corner}.spef: {len(nets)} nets, {capacitance:.1f} pF")
    for corner in corners:
        delays = liberty_view(directory / f"{design}.{corner}.lib", design)[2]
        outputs = {key: value for key, value in delays.items() if key.endswith(" delay")}
        slowest = max(outputs, key=outputs.get)
        periods = ", ".join(f"{key.split()[0]} {value:.3f}" for key, value in sorted(delays.items()) if key.endswith(" period"))
        lines.append(f"{design}.{corner}.lib: {len(outputs)} outputs, the slowest {slowest.split()[0]} up to "
                     f"{outputs[slowest]:.3f} ns; minimum periods {periods or 'none'} ns")
    return lines


# Self-test: a small set of good views, then one fault at a time
GOOD = {
    "lef": """VERSION 5.8 ;
MACRO top
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END top
END LIBRARY
""",
    "v": """module top (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;
 wire n1;
endmodule
""",
    "lib": """library (top_CORNER) {
  nom_temperature : TEMP;
  nom_voltage : VOLT;
  cell ("top") {
    pg_pin("VDD") {
      voltage_name : VDD;
    }
    pin("clk") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("PERIOD");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[1]") {
      direction : input;
    }
    pin("d[0]") {
      direction : input;
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("DELAY, DELAY");
        }
      }
    }
  }
}
""",
    "spef": """*SPEF "ieee 1481-1999"
*DESIGN "top"
*C_UNIT SCALE PF
*R_UNIT 1 OHM

*NAME_MAP
*1 n1
*2 n2

*D_NET *1 0.5
*END

*D_NET *2 1.5
*END
""",
    "sdc": """create_clock -name clk -period 10 [get_ports {clk}]
set_case_analysis TEST [get_ports {test_mode}]
set_case_analysis SCAN [get_ports {scan_en}]
""",
}


def write_good(directory):
    for name in ("lef", "v"):
        (directory / f"top.{name}").write_text(GOOD[name])
    (directory / "top.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (directory / "top.scan").write_text("chain position flop\n")
    for corner, scale, delay, period in (("slow", "1.12", "0.84", "8.9"), ("typ", "1", "0.52", "5.1"),
                                         ("fast", "0.88", "0.37", "3.7")):
        volt, temp = CORNER_CONDITIONS[corner]
        (directory / f"top.{corner}.lib").write_text(GOOD["lib"].replace("CORNER", corner).replace("VOLT", str(volt))
                                                     .replace("TEMP", str(temp)).replace("DELAY", delay)
                                                     .replace("PERIOD", period))
        (directory / f"top.{corner}.spef").write_text(GOOD["spef"].replace("SCALE", scale))
    for mode, (test, scan) in MODE_STRAPS.items():
        text = GOOD["sdc"].replace("TEST", test)
        if scan == "free":
            text = text.replace("set_case_analysis SCAN [get_ports {scan_en}]\n", "")
        (directory / f"top.{mode}.sdc").write_text(text.replace("SCAN", scan))


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"self-test: {old!r} is not in {path.name}")
    path.write_text(text.replace(old, new, 1))


FAULTS = {
    "lef_pin_missing": lambda d: edit(d / "top.lef", "  PIN q\n    DIRECTION OUTPUT ;\n  END q\n", ""),
    "netlist_extra_port": lambda d: edit(d / "top.v", " input clk;", " input clk;\n input en;\n") or
        edit(d / "top.v", "q,\n", "q,\n    en,\n"),
    "liberty_direction": lambda d: edit(d / "top.typ.lib", 'pin("q") {\n      direction : output;', 'pin("q") {\n      direction : input;'),
    "liberty_bus_bit_missing": lambda d: edit(d / "top.fast.lib", 'pin("d[0]") {', 'pin("e[0]") {'),
    "fast_liberty_slow_conditions": lambda d: edit(d / "top.fast.lib", "nom_voltage : 1.32", "nom_voltage : 1.08"),
    "fast_liberty_slow_delays": lambda d: edit(d / "top.fast.lib", 'values("0.37, 0.37")', 'values("0.37, 0.84")'),
    "fast_liberty_slow_period": lambda d: edit(d / "top.fast.lib", 'values("3.7")', 'values("8.9")'),
    "liberty_no_delays": lambda d: edit(d / "top.typ.lib", "cell_rise(delay_template)", "rise_transition(delay_template)"),
    "spef_one_model": lambda d: edit(d / "top.fast.spef", "*C_UNIT 0.88 PF", "*C_UNIT 1 PF"),
    "spef_other_nets": lambda d: edit(d / "top.slow.spef", "*D_NET *2 1.5", "*D_NET *3 1.5"),
    "sdc_wrong_mode": lambda d: edit(d / "top.shift.sdc", "set_case_analysis 1 [get_ports {scan_en}]",
                                     "set_case_analysis 0 [get_ports {scan_en}]"),
    "sdc_scan_en_held": lambda d: edit(d / "top.scan.sdc", "set_case_analysis 1 [get_ports {test_mode}]\n",
                                       "set_case_analysis 1 [get_ports {test_mode}]\nset_case_analysis 0 [get_ports {scan_en}]\n"),
    "view_missing": lambda d: (d / "top.capture.sdc").unlink(),
}


def self_test():
    corners = ["slow", "typ", "fast"]
    modes = list(MODE_STRAPS)
    passed = failed = 0
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        good = work / "good"
        good.mkdir()
        write_good(good)
        faults = check(good, "top", corners, modes)
        if faults:
            print("FAIL good views:", "; ".join(faults))
            failed += 1
        else:
            print("PASS good views pass")
            passed += 1
        for name, plant in FAULTS.items():
            bad = work / name
            shutil.copytree(good, bad)
            plant(bad)
            faults = check(bad, "top", corners, modes)
            if faults:
                print(f"PASS {name}: {faults[0]}")
                passed += 1
            else:
                print(f"FAIL {name}: the check passed")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, help="folder of the hand-off views")
    parser.add_argument("--design", default="timpani")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--modes", default="func shift capture scan")
    parser.add_argument("--self-test", action="store_true", help="plant each fault in small views and expect a failure")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.dir is None:
        parser.error("--dir or --self-test is needed")
    faults = check(arguments.dir, arguments.design, arguments.corners.split(), arguments.modes.split())
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: {len(faults)} faults")
        return 1
    for line in summary(arguments.dir, arguments.design, arguments.corners.split()):
        print(line)
    print("views: pins agree across LEF, netlist and Liberty; corners and modes are each their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
