#!/usr/bin/env python3
"""Power of the chip by unit and by register group, from sign-off's instance power table.

Reads sign-off's power/instances.tsv and activity.tcl of one run and the routed DEF of the same
database. Each register group gets its flops' power, the share of the clock tree's leaf buffers that
drive them, the load rate of its enable on the workload (the duty of a register that is high exactly
in the cycles where the group loads), and the estimate for B0 where it gets a clock gate.
"""

import argparse
import collections
import csv
import re
import sys

FLOP = "sg13g2_sdfrbp_1"
GATE = "sg13g2_slgcp_1"

# Power that one flop draws from its clock pin alone at 100 MHz, in uW: the lowest of the ungated
# datapath flops whose data rarely changes (info[0] of A0 reads 3.32). Anything above it in a group
# is taken as data power, which gating does not change.
CLOCK_PART_UW = 3.3

# Register groups in order of matching: name, instance pattern, enable in B0 (empty: no gate), the
# register whose duty gives the load rate, and the reason for leaving a group ungated
SLOT = "u_sequencer.slot_start"
BUSY = r"u_datapath.u_mac_array.stage_active[4]"
GROUPS = [
    ("spare flops", r"^spare_\d+_flop", "", "", "metal-only changes need a flop clocked every cycle"),
    ("slot tokens", r"^u_datapath\.tokens", "", "", "they are the enables"),
    ("position holds", r"^u_datapath\.(info|image_oldest|info_start|info_hold)\b", "tap[6k]", SLOT, ""),
    ("input pixel", r"^u_datapath\.pixel", "slot_start", SLOT, ""),
    ("transform stages", r"^u_datapath\.u_gat\.", "tap[1..8]", SLOT, ""),
    ("layer-1 window", r"^u_datapath\.u_window1\.", "tap[IMAGE_LOAD]", SLOT, ""),
    ("layer-2 window", r"^u_datapath\.u_window2\.", "tap[HIDDEN1_LOAD]", SLOT, ""),
    ("layer-3 window", r"^u_datapath\.u_window3\.", "tap[HIDDEN2_LOAD]", SLOT, ""),
    ("line captures", r"^u_datapath\.(u_lb_\w+|u_motion\.u_diff_lines)\.read_data", "read one cycle before", SLOT, ""),
    ("state delay capture", r"^u_datapath\.u_state_delay\.(captured|state_delayed)", "capture, select", SLOT, ""),
    ("SRAM pin registers", r"^u_datapath\.(u_lb_\w+|u_motion\.u_diff_lines|u_state_delay)\.", "", "",
     "under 12 flops each, and enable, write and read clear every cycle"),
    ("residual", r"^u_datapath\.u_residual\.", "tap[RESIDUAL_STAGE]", SLOT, ""),
    ("motion window", r"^u_datapath\.u_motion\.u_window\.", "tap[MOTION_LOAD]", SLOT, ""),
    ("motion stages", r"^u_datapath\.u_motion\.(difference|term|center_\w+|next_\w+)\b", "tap[29], tap[30]", SLOT, ""),
    ("motion index", r"^u_datapath\.u_motion\.", "", "", "14 flops in three groups"),
    ("filter stages", r"^u_datapath\.u_temporal\.", "tap[33..35]", SLOT, ""),
    ("inverse stages", r"^u_datapath\.u_inverse_gat\.", "tap[36..39]", SLOT, ""),
    ("lane operands", r"^u_datapath\.u_mac_array\.lanes\[\d+\]\.(activation|weight)", "stage_active[3]", BUSY, ""),
    ("lane products", r"^u_datapath\.u_mac_array\.(product\[|lanes\[\d+\]\.(switching|lane_product))", "stage_active[4]", BUSY, ""),
    ("adder trees", r"^u_datapath\.u_mac_array\.slots\[", "stage_active[5..7]", BUSY, ""),
    ("accumulators", r"^u_datapath\.u_mac_array\.(accumulator\[|channels\[\d+\]\.value)", "per channel", r"u_datapath.u_mac_array.noise_capture", ""),
    ("MAC control", r"^u_datapath\.u_mac_array\.", "", "", "schedule state, 45 flops"),
    ("weight row capture", r"^u_datapath\.u_weight_store\.(row_capture|banks\[\d+\]\.captured)", "bank read one cycle before", BUSY, ""),
    ("weight write fields", r"^u_datapath\.u_weight_store\.banks\[\d+\]\.byte_", "bank selected by SPI", "", ""),
    ("weight control", r"^u_datapath\.u_weight_store\.", "", "", "bank pins clear every cycle"),
    ("datapath control", r"^u_datapath\.", "", "", "result and saturation strobes load every cycle"),
    ("register file", r"^u_spi_regs\.", "", "", "its tables are gated since A0"),
    ("sequencer", r"^u_sequencer\.", "", "", "counters and timers step every cycle"),
    ("input port", r"^u_in_port\.", "", "", "in_clk at a quarter of the core clock"),
    ("output port", r"^u_out_port\.", "", "", "out_clk divider and launch flops"),
    ("resets", r"^u_clock_reset\.", "", "", "synchronizers"),
]


def read_activity(path):
    """Duty of each Q pin of the activity file, by register name without the cell suffix."""
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            if not pin.endswith(".Q"):
                continue
            name = re.sub(r"\$_\w+\.Q$", "", pin)
            duty[name] = float(match.group(3))
    return duty


def read_clock_nets(path):
    """Driver of every clock net sink, from the DEF's NETS section."""
    driver_of = {}
    in_nets = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if "USE CLOCK" not in text:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            drivers = [inst for inst, pin in pins if pin in ("X", "Y", "GCLK", "Q")]
            if len(drivers) != 1:
                continue
            for inst, pin in pins:
                if inst != drivers[0]:
                    driver_of[inst.replace("\\", "")] = drivers[0].replace("\\", "")
    return driver_of


def part_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_IOPad") or name.startswith("pad_"):
        return "pads"
    if name.startswith(("clkbuf", "clkload", "clock_parent")) or cell == GATE:
        return "clock tree and gates"
    if cell == FLOP:
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--measured", action="store_true",
                        help="a gated design: print each group's power as it stands, without the estimate")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("power_groups: no instance rows in " + args.instances)
    duty = read_activity(args.activity)
    if not duty:
        sys.exit("power_groups: no register activity in " + args.activity)
    driver_of = read_clock_nets(args.def_file)
    if not driver_of:
        sys.exit("power_groups: no clock nets in " + args.def_file)

    power = {row["instance"].replace("\\", ""): float(row["total_w"]) * 1e3 for row in rows}
    cells = {row["instance"].replace("\\", ""): row["cell"] for row in rows}

    # parts
    parts = collections.Counter()
    for name, value in power.items():
        parts[part_of(name, cells[name])] += value
    total = sum(parts.values())

    # leaf buffers: their power shared among the flops that they clock
    leaf_sinks = collections.Counter(driver_of[name] for name in power if cells[name] == FLOP and name in driver_of)
    unmatched = []
    groups = collections.OrderedDict((group[0], [0, 0.0, 0.0]) for group in GROUPS)
    compiled = [(group, re.compile(group[1])) for group in GROUPS]
    for name, value in power.items():
        if cells[name] != FLOP:
            continue
        register = re.sub(r"\$_\w+$", "", name)
        for group, pattern in compiled:
            if pattern.search(register):
                break
        else:
            unmatched.append(register)
            continue
        leaf = driver_of.get(name)
        share = power.get(leaf, 0.0) / leaf_sinks[leaf] if leaf else 0.0
        entry = groups[group[0]]
        entry[0] += 1
        entry[1] += value
        entry[2] += share
    if unmatched:
        sys.exit("power_groups: %d flops in no group, first %s" % (len(unmatched), unmatched[0]))

    print("Power by part, mW (total %.3f)" % total)
    for part, value in parts.most_common():
        print("  %-22s %8.3f" % (part, value))
    print()
    header = ("group", "flops", "flops mW", "leaves mW", "enable in B0", "load rate", "B0 mW")
    if args.measured:
        print("%-22s %6s %9s %9s" % header[:4])
    else:
        print("%-22s %6s %9s %9s  %-28s %9s %7s" % header)
    saved = 0.0
    for name, pattern, enable, rate_register, reason in GROUPS:
        flops, flop_mw, leaf_mw = groups[name]
        if not flops:
            continue
        if args.measured:
            print("%-22s %6d %9.3f %9.3f" % (name, flops, flop_mw, leaf_mw))
            continue
        if enable:
            rate = duty.get(rate_register) if rate_register else 0.0
            if rate is None:
                sys.exit("power_groups: no activity for " + rate_register)
            clock_mw = min(flop_mw, flops * CLOCK_PART_UW * 1e-3)
            after = flop_mw - clock_mw * (1 - rate) + leaf_mw * rate
            saved += flop_mw + leaf_mw - after
            print("%-22s %6d %9.3f %9.3f  %-28s %9.4f %7.3f" % (name, flops, flop_mw, leaf_mw, enable, rate, after))
        else:
            print("%-22s %6d %9.3f %9.3f  %-28s %9s %7s" % (name, flops, flop_mw, leaf_mw, "none: " + reason[:22], "", ""))
    print()
    if args.measured:
        return
    print("estimated saving %.3f mW, B0 %.3f mW before the gates' own power" % (saved, total - saved))


if __name__ == "__main__":
    main()
