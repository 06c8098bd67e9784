#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

CORNERS = ("SS", "FF")
OFF_LIMIT = 20.0

INTERFACES = [
    ("sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``)", "func", "clk_dsp"),
    ("DAC outputs (``dac_data``)", "func", "clk_dsp"),
    ("loopback inputs (``lb_data``, ``lb_valid``)", "func", "clk_obs"),
    ("APB", "func", "pclk"),
    ("scan ports, shift mode", "shift", "scan_clk"),
]


def fail(message):
    print(f"FAIL schedule record: {message}")
    sys.exit(1)


# READ
def read_session(path, corner):
    if not path.exists():
        fail(f"{path} is missing")
    session = {"balanced": {}, "lane_pin": {}, "reference": {}, "group": {}, "listed": {}, "class": {}}
    found_corner = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "corner":
            found_corner = fields[1]
        elif kind == "origin":
            session["origin"] = fields[1]
        elif kind == "balanced" and len(fields) == 18:
            session["balanced"][fields[1]] = fields[2:]
        elif kind == "lane_pin" and len(fields) == 3:
            session["lane_pin"][fields[1]] = float(fields[2])
        elif kind == "reference" and len(fields) >= 7:
            session["reference"][(fields[1], fields[2])] = fields[3:]
        elif kind == "group" and len(fields) == 8:
            session["group"][(fields[1], fields[2])] = fields[3:]
        elif kind == "listed" and len(fields) == 11:
            session["listed"][(fields[1], fields[2])] = fields[3:]
        elif kind == "class" and len(fields) == 9:
            session["class"][fields[1]] = fields[2:]
        elif kind == "off_sink" and len(fields) == 4:
            continue
        else:
            fail(f"{path} line {number} is not understood: {line[:80]}")
    if found_corner != corner:
        fail(f"{path} is for corner {found_corner}, not {corner}")
    for part in ("balanced", "reference", "group", "listed", "class"):
        if not session[part]:
            fail(f"{path} has no {part} lines")
    return session


# FORMAT
def signed(value):
    return f"{float(value):+.1f}"


def plain(value):
    return f"{float(value):.1f}"


def span(low, high):
    return f"{signed(low)} to {signed(high)}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# Paragraphs are filled to 90 columns, and a literal is never split across lines.
def wrap(blocks):
    filled = []
    for block in blocks:
        if block.startswith((".. ", "=")) or "\n" in block:
            filled.append(block)
            continue
        parts = block.split("``")
        joined = "``".join(part.replace(" ", "\0") if index % 2 else part for index, part in enumerate(parts))
        filled.append(textwrap.fill(joined, 90, break_on_hyphens=False).replace("\0", " "))
    return filled


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


# TABLES
def balanced_table(sessions):
    rows = []
    for clock in ("clk_dsp", "clk_obs"):
        for corner in CORNERS:
            values = sessions[corner]["balanced"].get(clock)
            if values is None:
                fail(f"no balanced arrival of {clock} at {corner}")
            mean, count, low, high = values[0:4]
            lane_count, lane_mean = values[4:6]
            top_count, top_mean = values[8:10]
            memory_count, memory_low, memory_high = values[12], values[14], values[15]
            rows.append([
                clock, corner, plain(mean), f"{int(count):,}", f"{plain(low)} to {plain(high)}",
                f"{plain(lane_mean)} ({int(lane_count):,})" if int(lane_count) else "none",
                f"{plain(top_mean)} ({int(top_count):,})",
                f"{plain(memory_low)} to {plain(memory_high)} ({memory_count})" if int(memory_count) else "none",
            ])
    header = ["clock", "corner", "balanced (ps)", "registers", "range (ps)", "lanes' mean (ps)", "top's mean (ps)",
              "SRAM clock pins (ps)"]
    return simple_table(header, rows)


def cause(clock, group, sessions, offsets=None):
    if group.startswith("scheduled "):
        name = group.split(" ", 1)[1]
        if not offsets or name not in offsets:
            fail(f"the scheduled group {name} is not in the offsets report")
        return f"scheduled offset ({offsets[name]['reason']})"
    top_offset = float(sessions["SS"]["balanced"][clock][9]) - float(sessions["SS"]["balanced"][clock][0])
    if group.endswith(" memories"):
        return f"SRAM clock pins on the register tree, whose registers average {signed(top_offset)} ps at SS"
    if group.startswith("u_lane_"):
        pin = sessions["SS"]["lane_pin"].get(f"{group}/clk_dsp")
        where = f", its clock pin at {plain(pin)} ps" if pin is not None else ""
        return f"the lane's own tree{where}"
    return f"top register tree, whose registers average {signed(top_offset)} ps at SS"


def sink_table(sessions, offsets=None):
    rows = []
    slow, fast = sessions["SS"], sessions["FF"]
    for key in sorted(slow["listed"]):
        clock, group = key
        if key not in fast["listed"]:
            fail(f"the FF session has no slack for the {clock} group {group}")
        count, low, high, mean, setup_in, setup_out, sources, targets = slow["listed"][key]
        fast_low, fast_high = fast["listed"][key][1:3]
        hold_in, hold_out = fast["listed"][key][4:6]
        total = slow["group"][key][0]
        rows.append([
            clock, group_name(group), f"{int(count):,} of {int(total):,}", span(low, high), span(fast_low, fast_high),
            "yes" if group.startswith("scheduled ") else "not intentional", cause(clock, group, sessions, offsets),
            units(sources, fast["listed"][key][6]), units(targets, fast["listed"][key][7]),
            f"{slack(setup_in)} / {slack(setup_out)}", f"{slack(hold_in)} / {slack(hold_out)}",
        ])
    if not rows:
        fail("no sink group lies more than 20 ps from the balanced arrival")
    header = ["clock", "sink group", "sinks over 20 ps", "offset at SS (ps)", "offset at FF (ps)", "intentional",
              "cause", "paths in from", "paths out to", "setup in / out at SS (ps)", "hold in / out at FF (ps)"]
    return list_table(header, rows, [8, 12, 8, 10, 10, 8, 16, 14, 14, 10, 10])


def group_name(group):
    if group.endswith(" memories"):
        return f"``{group.split()[0]}`` SRAM clock pins"
    if group.startswith("scheduled "):
        return f"scheduled group ``{group.split(' ', 1)[1]}``"
    if group == "iqc_top":
        return "``iqc_top`` outside any unit"
    return f"``{group}``"


def slack(value):
    return "no path" if value == "-" else signed(value)


def units(*lists):
    names = sorted(set(" ".join(lists).split()))
    return ", ".join(name if name == "ports" else f"``{name}``" for name in names) or "none"


def class_table(sessions):
    rows = []
    slow, fast = sessions["SS"]["class"], sessions["FF"]["class"]
    for name in slow:
        if name not in fast:
            fail(f"the FF session has no path for the class '{name}'")
        setup, _, setup_launch, _, setup_capture, setup_start, setup_end = slow[name]
        hold, _, hold_launch, _, hold_capture, hold_start, hold_end = fast[name]
        rows.append([
            name, signed(setup), f"{arrival(setup_launch)} / {arrival(setup_capture)}",
            f"``{setup_start}`` to ``{setup_end}``", signed(hold), f"{arrival(hold_launch)} / {arrival(hold_capture)}",
            f"``{hold_start}`` to ``{hold_end}``",
        ])
    if not rows:
        fail("no path class was timed")
    header = ["path class", "setup at SS (ps)", "launch / capture at SS (ps)", "worst setup path",
              "hold at FF (ps)", "launch / capture at FF (ps)", "worst hold path"]
    return list_table(header, rows, [14, 8, 12, 24, 8, 12, 24])


def arrival(value):
    return "port" if value == "-" else plain(value)


def port_tables(sessions, signoff):
    rows = []
    for interface, mode, clock in INTERFACES:
        means = []
        for corner in CORNERS:
            values = sessions[corner]["reference"].get((mode, clock))
            if values is None:
                fail(f"no {mode} reference for {clock} at {corner}")
            means.append(f"{plain(values[0])} ps")
        rows.append([interface, clock, *means])
    arrivals = simple_table(["interface", "clock", "SS", "FF"], rows)

    rows = []
    for mode, clock in dict.fromkeys((mode, clock) for _, mode, clock in INTERFACES):
        for corner in CORNERS:
            mean, count, pin, time, *chosen = sessions[corner]["reference"][(mode, clock)]
            row = [clock, corner, plain(mean), f"``{pin}``"]
            if signoff:
                if not chosen:
                    fail(f"the {corner} session read no sign-off reference pin for {clock}")
                pins = chosen[0::2]
                offsets = [signed(float(value) - float(mean)) for value in chosen[1::2]]
                row += [", ".join(f"``{name}``" for name in pins), ", ".join(offsets),
                        "yes" if pins == [pin] else "no"]
            rows.append(row)
    header = ["clock", "corner", "mean (ps)", "reference pin"]
    widths = [8, 6, 8, 30]
    if signoff:
        header += ["sign-off's reference pin", "its offset here (ps)", "same pin"]
        widths += [30, 8, 6]
    return arrivals, list_table(header, rows, widths)


# WRITE
def read_offsets(path):
    if not path.exists():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("group, registers"):
        fail(f"{path} has no header line")
    offsets = {}
    for line in lines[1:]:
        fields = [field.strip() for field in line.split(",", 8)]
        if len(fields) != 9:
            fail(f"{path}: cannot read '{line}'")
        name, registers, _, _, _, target, before, after, reason = fields
        offsets[name] = {"registers": int(registers), "target": int(target),
                         "moved": f"{float(after) - float(before):.1f}", "reason": reason}
    if not offsets:
        fail(f"{path} names no group")
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--ports", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--offsets", type=Path)
    arguments = parser.parse_args()
    offsets = read_offsets(arguments.offsets) if arguments.offsets else None

    sessions = {corner: read_session(arguments.record / f"schedule_{corner.lower()}.tsv", corner) for corner in CORNERS}
    signoff = arguments.signoff
    origin = sessions["SS"]["origin"]
    made = (f"``make {arguments.target}`` wrote this record with ``scripts/schedule.tcl`` and "
            f"``scripts/schedule_record.py``, from the layouts of commit ``{arguments.commit}`` "
            f"(the top's ECO database and the lane's final database, {origin}).")

    slow_classes = sessions["SS"]["class"]
    fast_classes = sessions["FF"]["class"]
    worst_setup = min(slow_classes.items(), key=lambda item: float(item[1][0]))
    worst_hold = min(fast_classes.items(), key=lambda item: float(item[1][0]))
    met = float(worst_setup[1][0]) >= 0 and float(worst_hold[1][0]) >= 0
    scheduled = sorted(group.split(" ", 1)[1] for clock, group in sessions["SS"]["listed"] if group.startswith("scheduled "))
    if sorted(offsets or {}) != scheduled:
        fail(f"the layout has the scheduled groups {scheduled}, the offsets report {sorted(offsets or {})}")
    with_offsets = "" if not scheduled else " on this layout, with its offsets"
    verdict = (f"Every class meets setup and hold{with_offsets or ' without an offset'}." if met
               else f"At least one class misses setup or hold{with_offsets or ' without an offset'}.")
    if scheduled:
        opening = (f"{len(scheduled)} register groups take a scheduled clock offset, which the clock tree "
                   f"step gives them by query after the balanced tree is built: "
                   + ", ".join(f"{name} ({offsets[name]['registers']} registers, target +{offsets[name]['target']} ps, "
                               f"{signed(offsets[name]['moved'])} ps over their balanced tree at SS)" for name in scheduled)
                   + ". Their rows in the sink table below give the path each serves and the slack on both sides. ")
    else:
        opening = "No clock offset is scheduled in this design. "

    slow_balanced = sessions["SS"]["balanced"]["clk_dsp"]
    top_late = float(slow_balanced[9]) - float(slow_balanced[5])
    listed_sinks = sum(int(values[0]) for values in sessions["SS"]["listed"].values())
    fast_beyond = sum(int(values[1]) for values in sessions["FF"]["group"].values())

    record = "\n\n".join(wrap([
        heading("Skew schedule record", "="),
        opening + "The clk_dsp tree runs as a trunk from the "
        "east root to the lane array, where an H-tree feeds the eight lane clock pins, and its "
        "other branches reach the top's registers. The SRAM clock pins hang on the register tree. "
        "An arrival here is the "
        "midpoint of the early and late clock latency at a clock pin, from the rising edge at the "
        "clock port, derated, in flat timing of both levels with their extracted parasitics and "
        "one corner in each session. Slack is taken in the functional mode, setup at SS and hold at FF.",
        made,
        heading("Balanced arrival", "-"),
        "The balanced arrival of a clock is the mean over every rising-edge register that it "
        "reaches in the flat design, the lanes' registers included. SRAM clock pins and clock "
        "gates are left out of it.",
        balanced_table(sessions),
        heading("Sinks away from the balanced arrival", "-"),
        f"A group is listed with its sinks that lie more than {OFF_LIMIT:.0f} ps from the balanced "
        f"arrival at SS ({listed_sinks:,} sinks), and the same sinks are timed at FF, where "
        f"{fast_beyond:,} sinks lie more than {OFF_LIMIT:.0f} ps from that corner's balanced arrival. Lanes are "
        f"grouped by instance, top registers by unit, and SRAM clock pins by the unit that holds "
        f"them. At SS the top's registers average {top_late:.1f} ps after the lanes' registers, "
        f"which is why most of the top's units are listed. The paths in and out name the units at "
        f"the other end of the 50 worst paths into and out of the listed sinks at either corner.",
        sink_table(sessions, offsets),
        heading("Paths planned for an offset", "-"),
        "The implementation plan (Clocks and modes) expected these paths to need an offset. "
        "Each row gives the worst path of the class, with the clock arrival at its launching and "
        "capturing cells. Capture is at the registers' D pins, so scan paths into SI are not "
        f"counted. {verdict} The least setup slack is {signed(worst_setup[1][0])} ps "
        f"({worst_setup[0]}), and the least hold slack is {signed(worst_hold[1][0])} ps ({worst_hold[0]}).",
        class_table(sessions),
    ])) + "\n"

    arrivals, references = port_tables(sessions, signoff)
    compared = (f"The sign-off's reference pins are those of {signoff}, as its effective constraints "
                f"give them, and their offsets are measured in the same flat timing."
                if signoff else "The sign-off's reference pins were not compared in this run.")
    ports = "\n\n".join(wrap([
        f".. Written by scripts/schedule_record.py (make {arguments.target}); do not edit.",
        "Each port delay counts from the mean clock arrival at the top's own registers of its "
        "clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper "
        f"takes it. The figures come from flat timing of the layouts of commit ``{arguments.commit}`` "
        f"(``make {arguments.target}``), one corner in each session.",
        arrivals,
        "The helper counts from the register nearest that mean. " + compared,
        references,
    ])) + "\n"

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(record)
    arguments.ports.write_text(ports)
    print(f"schedule record: {arguments.output} and {arguments.ports}, {len(sessions['SS']['listed'])} sink groups, "
          f"{len(slow_classes)} path classes, commit {arguments.commit}")


if __name__ == "__main__":
    main()
