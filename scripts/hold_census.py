#!/usr/bin/env python3
"""Hold buffer census summary"""

import argparse
import math
import pathlib
import re
import statistics
import sys

HOLD_NAME = re.compile(r"^\s*-\s+(hold\d+)\s", re.M)
MARGIN_CLASSES = ("below 0", "0 to margin", "margin and more")
SPINE_GROUPS = ("bcast", "write", "read", "sum", "notice", "ft", "core_reset", "clock_enable", "scan", "partition_id")
RULES = {
    "a": ("spine-edge inputs", "the path starts at an input port on the partition's spine edge"),
    "b": ("link inputs", "the path starts at a link input port of the partition (link_*)"),
    "c": ("memory inputs", "the path ends at a pin of a memory (fakeram_256x64, fakeregfile_128x64)"),
    "d": ("scan links", "the path ends at the SI pin of a scan flop"),
    "e": ("top's own paths", "at the top, the path runs from register to register or ends at a partition pin"),
    "f": ("the rest", "every other path"),
}
DETAIL_ORDER = ("", "across gated branches", "within one branch", "from a scan input port",
                "register to register", "into partition pins")
SKEW_BANDS = ((None, 0.0, "below 0"), (0.0, 10.0, "0 to 10"), (10.0, 20.0, "10 to 20"), (20.0, 40.0, "20 to 40"),
              (40.0, None, "40 and more"))
BRANCH_PAIRS = 12


class CensusError(Exception):
    pass


def hold_names(path):
    """Hold buffer names among a DEF's components."""
    return HOLD_NAME.findall(pathlib.Path(path).read_text())


def read_census(path):
    """Read one session's records; an unknown, short or missing record is a fault."""
    census = {"buffers": [], "endpoints": {}, "arrivals": [], "port_arrivals": {}, "skews": {}, "path": path}
    faults = []
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "run":
                census["level"], census["database"], census["size"] = fields[1], fields[2], int(fields[3])
                census["wires"], census["corner"], census["margin"] = fields[4], fields[5], float(fields[6])
            elif kind == "buffer":
                name, master, slack, cause, detail, start_kind, start, end_kind, end = fields[1:10]
                census["buffers"].append({"name": name, "master": master, "slack": float(slack), "cause": cause,
                                          "detail": detail, "start_kind": start_kind, "start": start,
                                          "end_kind": end_kind, "end": end})
            elif kind == "skew":
                name, launch_clock, launch_branch, launch_early, launch_late = fields[1:6]
                capture_clock, capture_branch, capture_early, capture_late, credit, split = fields[6:12]
                if name in census["skews"]:
                    raise ValueError(f"second skew record of {name}")
                census["skews"][name] = {"launch_clock": launch_clock, "launch_branch": launch_branch,
                                         "launch_early": float(launch_early), "launch_late": float(launch_late),
                                         "capture_clock": capture_clock, "capture_branch": capture_branch,
                                         "capture_early": float(capture_early),
                                         "capture_late": float(capture_late), "credit": float(credit),
                                         "split": split}
            elif kind == "links":
                values = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
                census["links"] = values
                if len(values) != 3:
                    raise ValueError("three link counts expected")
            elif kind == "arrival":
                copy, group, pins, timed = fields[1], fields[2], int(fields[3]), int(fields[4])
                if timed:
                    census["arrivals"].append({"copy": copy, "group": group, "pins": pins, "timed": timed,
                                               "early": float(fields[5]), "late": float(fields[6]),
                                               "pin": fields[7], "buffered": int(fields[8])})
                else:
                    census["arrivals"].append({"copy": copy, "group": group, "pins": pins, "timed": 0})
            elif kind == "reference":
                census["reference"] = (fields[1], float(fields[2]), float(fields[3]))
            elif kind == "port_arrival":
                census["port_arrivals"][fields[1]] = float(fields[2])
            elif kind == "worst":
                census["worst"] = tuple(float(value) for value in fields[1:4])
                if len(census["worst"]) != 3:
                    raise ValueError("three slacks expected")
            elif kind == "removed":
                census["removed"] = (int(fields[1]), int(fields[2]))
            elif kind == "endpoint":
                census["endpoints"][fields[1]] = {"buffers": int(fields[2]), "extracted": float(fields[3]),
                                                  "estimated": float(fields[4]), "unbuffered": float(fields[5])}
            elif kind == "done":
                census["done"] = (int(fields[1]), int(fields[2]), int(fields[3]))
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            faults.append(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    faults += judge(census)
    if faults:
        raise CensusError("\n".join(faults))
    return census


def judge(census):
    """List what makes a census unusable."""
    path = census["path"]
    faults = [f"{path}: no '{key}' record" for key in ("level", "links", "worst", "removed", "done")
              if key not in census]
    if faults:
        return faults
    if census["wires"] != "extracted" or census["corner"] != "FF":
        faults.append(f"{path}: classed on {census['wires']} wires at {census['corner']}, not extracted at FF")
    buffers = census["buffers"]
    buffer_count, endpoint_count, _ = census["done"]
    if not buffers:
        faults.append(f"{path}: no hold buffer")
    if buffer_count != len(buffers):
        faults.append(f"{path}: {len(buffers)} buffer records, the session counted {buffer_count}")
    if endpoint_count != len(census["endpoints"]):
        faults.append(f"{path}: {len(census['endpoints'])} endpoint records, the session counted {endpoint_count}")
    requested, removed = census["removed"]
    if requested != len(buffers) or removed != requested:
        faults.append(f"{path}: {removed} of {requested} buffers removed for {len(buffers)} classed")
    allowed = {"partition": "abcdf", "engine": "cdef"}.get(census["level"], "")
    for buffer in buffers:
        if buffer["cause"] not in allowed:
            faults.append(f"{path}: {buffer['name']} has cause {buffer['cause']} at {census['level']} level")
        if buffer["end"] not in census["endpoints"]:
            faults.append(f"{path}: {buffer['name']} ends at {buffer['end']}, which has no endpoint record")
    names = {buffer["name"] for buffer in buffers}
    for name in census["skews"]:
        if name not in names:
            faults.append(f"{path}: skew record of {name}, which is no buffer of the census")
    for buffer in buffers:
        if clocked(buffer) and buffer["name"] not in census["skews"]:
            key = cause_key(buffer)
            faults.append(f"{path}: {buffer['name']} ({RULES[key[0]][0]}, {key[1]}) has no skew record")
    assigned = sum(endpoint["buffers"] for endpoint in census["endpoints"].values())
    if assigned != len(buffers):
        faults.append(f"{path}: endpoints hold {assigned} buffers, not {len(buffers)}")
    if census["level"] == "partition" and ("reference" not in census or not census["port_arrivals"]):
        faults.append(f"{path}: no port budget reference")
    if census["level"] == "engine" and not any(arrival["timed"] for arrival in census["arrivals"]):
        faults.append(f"{path}: no arrival at the partition pins")
    return faults[:30]


def clocked(buffer):
    """Whether the census records the clocks of a buffer's path."""
    return buffer["cause"] == "d" or buffer["detail"] == "top_register_to_register"


def skew_band(skew):
    for low, high, name in SKEW_BANDS:
        if (low is None or skew >= low) and (high is None or skew < high):
            return name
    raise ValueError(skew)


def margin_class(slack, margin):
    if slack < 0:
        return MARGIN_CLASSES[0]
    return MARGIN_CLASSES[1] if slack < margin else MARGIN_CLASSES[2]


def analyse(census):
    """Slack of each repaired endpoint without its buffers, and the buffers that each part of it needs."""
    margin = census["margin"]
    for endpoint in census["endpoints"].values():
        # Take the estimate's error with the buffers in as its error without them
        endpoint["corrected"] = endpoint["unbuffered"] + endpoint["extracted"] - endpoint["estimated"]
        endpoint["class"] = margin_class(endpoint["corrected"], margin)
        endpoint["raw_class"] = margin_class(endpoint["unbuffered"], margin)
        count = endpoint["buffers"]
        step = (endpoint["estimated"] - endpoint["unbuffered"]) / count

        def needed(target):
            if endpoint["corrected"] >= target:
                return 0
            if step <= 0:
                return count
            return min(count, math.ceil((target - endpoint["corrected"]) / step))

        endpoint["for_zero"] = needed(0.0)
        endpoint["for_margin"] = needed(margin) - endpoint["for_zero"]
        endpoint["beyond"] = count - endpoint["for_zero"] - endpoint["for_margin"]
        endpoint["step"] = step
    for buffer in census["buffers"]:
        buffer["class"] = census["endpoints"][buffer["end"]]["class"]
        clocks = census["skews"].get(buffer["name"])
        if clocks:
            # Take the tree's own skew between the middles of each end's early
            # and late edge, where a flop launches
            buffer.update(clocks)
            buffer["skew"] = clocks["capture_late"] - clocks["launch_early"]
            buffer["tree"] = None
            if clocks["launch_branch"] != "-":
                buffer["tree"] = ((clocks["capture_early"] + clocks["capture_late"])
                                  - (clocks["launch_early"] + clocks["launch_late"])) / 2
            buffer["net"] = buffer["skew"] - clocks["credit"]
    errors = [endpoint["estimated"] - endpoint["extracted"] for endpoint in census["endpoints"].values()]
    ordered = sorted(errors)
    census["estimate_error"] = {
        "mean": statistics.mean(errors), "deviation": statistics.pstdev(errors),
        "low": ordered[int(0.05 * (len(ordered) - 1))], "high": ordered[int(0.95 * (len(ordered) - 1))],
        "within": sum(abs(error) <= 3.0 for error in errors) / len(errors),
    }


def mark_stages(census, stages, last):
    """Give each buffer the first earlier stage whose DEF holds its name, else the last stage."""
    for buffer in census["buffers"]:
        buffer["stage"] = last
    for label, names in reversed(stages):
        for buffer in census["buffers"]:
            if buffer["name"] in names:
                buffer["stage"] = label


def cause_key(buffer):
    """Row of the cause table that a buffer counts in."""
    cause, detail = buffer["cause"], buffer["detail"]
    if cause == "d":
        return ("d", {"across_branches": "across gated branches", "within_branch": "within one branch",
                      "from_input_port": "from a scan input port"}.get(detail, detail.replace("_", " ")))
    if cause == "e":
        return ("e", "register to register" if detail == "top_register_to_register" else "into partition pins")
    if cause == "f":
        return ("f", detail.replace("_", " "))
    return (cause, "")


def row_order(key):
    cause, detail = key
    return (cause, DETAIL_ORDER.index(detail) if detail in DETAIL_ORDER else len(DETAIL_ORDER), detail)


def count_by(items, key):
    counts = {}
    for item in items:
        counts[key(item)] = counts.get(key(item), 0) + 1
    return counts


def table(header, rows):
    """A simple reStructuredText table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_report(census, title):
    """The readable report of one session."""
    buffers = census["buffers"]
    margin = census["margin"]
    lines = [title, "=" * len(title), "",
             f"Database {census['database']} ({census['size']} bytes), classed on {census['wires']} wires at "
             f"{census['corner']} with a hold margin of {margin:g} ps.",
             "Each buffer counts once, by the worst hold path through its input, under the first rule that fits.",
             ""]
    rows = []
    counts = count_by(buffers, cause_key)
    for cause, detail in sorted(counts, key=row_order):
        rows.append([cause, RULES[cause][0], detail or "-", counts[(cause, detail)]])
    rows.append(["", "all", "", len(buffers)])
    lines += [table(["cause", "name", "detail", "buffers"], rows), ""]

    if any(buffer["cause"] in "ab" for buffer in buffers):
        groups = count_by([buffer for buffer in buffers if buffer["cause"] in "ab"], lambda buffer: buffer["detail"])
        lines += [table(["input group", "buffers"], [[group, groups[group]] for group in SPINE_GROUPS + ("link",)
                                                     if group in groups]), ""]

    links = census["links"]
    lines += [f"Scan chain links: {links['across_branches']} join two gated branches, {links['within_branch']} "
              f"stay within one; {links['across_leaf_nets']} change the clock leaf net.", ""]

    stages = count_by(buffers, lambda buffer: buffer["stage"])
    rows = []
    for stage in dict.fromkeys(buffer["stage"] for buffer in sorted(buffers, key=lambda item: item["stage_order"])):
        classes = count_by([buffer for buffer in buffers if buffer["stage"] == stage], lambda buffer: buffer["class"])
        rows.append([stage, stages[stage]] + [classes.get(name, 0) for name in MARGIN_CLASSES])
    lines += ["Buffers by the repair that added them, and by their endpoint's slack without any hold buffer:", "",
              table(["stage", "buffers"] + class_headers(margin), rows), ""]

    endpoints = census["endpoints"].values()
    rows = []
    for name in MARGIN_CLASSES:
        chosen = [endpoint for endpoint in endpoints if endpoint["class"] == name]
        raw = [endpoint for endpoint in endpoints if endpoint["raw_class"] == name]
        rows.append([class_headers(margin)[MARGIN_CLASSES.index(name)], len(chosen), sum(endpoint["buffers"] for endpoint in chosen),
                     len(raw), sum(endpoint["buffers"] for endpoint in raw)])
    error = census["estimate_error"]
    worst = census["worst"]
    lines += [f"Repaired endpoints by hold slack at FF without their hold buffers, on estimated wires corrected "
              f"by each endpoint's error with the buffers in (corrected), and uncorrected (raw):", "",
              table(["slack without buffers", "endpoints", "buffers", "raw endpoints", "raw buffers"], rows), "",
              f"Estimated against extracted wires at the repaired endpoints, buffers in: mean {error['mean']:+.1f} ps, "
              f"deviation {error['deviation']:.1f} ps, 90% between {error['low']:+.1f} and {error['high']:+.1f} ps, "
              f"{100 * error['within']:.0f}% within 3 ps.",
              f"Worst hold slack at FF: {worst[0]:+.1f} ps extracted, {worst[1]:+.1f} ps estimated with the buffers, "
              f"{worst[2]:+.1f} ps estimated without them.",
              f"Buffers by need, counting one buffer's delay at each endpoint as its slack gain over its buffers: "
              f"{sum(endpoint['for_zero'] for endpoint in endpoints)} for zero slack, "
              f"{sum(endpoint['for_margin'] for endpoint in endpoints)} for the margin, "
              f"{sum(endpoint['beyond'] for endpoint in endpoints)} beyond it.", ""]

    if census["arrivals"]:
        rows = [[arrival["copy"], arrival["group"], arrival["pins"], arrival["timed"],
                 f"{arrival['early']:.1f}" if arrival["timed"] else "-",
                 f"{arrival['late']:.1f}" if arrival["timed"] else "-",
                 arrival.get("pin", "-"), arrival.get("buffered", "-")] for arrival in census["arrivals"]]
        lines += ["Earliest data at the copies' inputs at FF, after the clock pin's early and late edge:", "",
                  table(["copy", "group", "pins", "timed", "after early (ps)", "after late (ps)", "pin",
                         "hold buffers behind"], rows), ""]
    if "reference" in census:
        name, early, late = census["reference"]
        lines += [f"Port budgets start at {name}, clocked at {early:.1f} ps early and {late:.1f} ps late at FF.", ""]

    rows = [[buffer["name"], buffer["master"], buffer["stage"], buffer["cause"], buffer["detail"],
             f"{buffer['slack']:.1f}", f"{buffer['skew']:.1f}" if "skew" in buffer else "-",
             buffer["start"], buffer["end"]]
            for buffer in sorted(buffers, key=lambda item: (item["cause"], item["detail"], item["end"], item["name"]))]
    lines += ["Buffers, with the clock skew at FF (late capture less early launch) of scan links and of the top's "
              "register paths:", "",
              table(["buffer", "cell", "stage", "cause", "detail", "hold slack", "skew", "start", "end"], rows)]
    return "\n".join(lines) + "\n"


def class_headers(margin):
    return ["below 0 ps", f"0 to {margin:g} ps", f"{margin:g} ps and more"]


def summary(partition, engine, eco, runs):
    """The table of causes over both levels, the partition's input groups and the margin."""
    margin = partition["margin"]
    partition_run, engine_run = runs.get("partition", "not named"), runs.get("engine", "not named")
    lines = ["Hold buffer census", "==================", "",
             f"This page is written by ``make hold-census`` (``scripts/hold_census.py``) from the routed partition "
             f"(run {partition_run}) and the routed top after its ECO (run {engine_run}). Each hold buffer counts "
             f"once, by the worst hold path through its input at FF on extracted wires, under the first of these "
             f"rules that fits:", ""]
    lines += [f"{cause}. {name.capitalize()}: {rule}." for cause, (name, rule) in RULES.items()]
    lines += ["", "A scan link joins two gated branches where the clock gates nearest above its two flops differ. "
              "The ungated root counts as a branch of its own.", ""]

    part_counts = count_by(partition["buffers"], cause_key)
    top_counts = count_by(engine["buffers"], cause_key)
    rows = []
    for key in sorted(set(part_counts) | set(top_counts), key=row_order):
        part, top = part_counts.get(key, 0), top_counts.get(key, 0)
        rows.append([key[0], RULES[key[0]][0] + (f", {key[1]}" if key[1] else ""), part, top, top + 4 * part])
    total_part, total_top = len(partition["buffers"]), len(engine["buffers"])
    rows.append(["", "all", total_part, total_top, total_top + 4 * total_part])
    lines += ["Causes", "------", "",
              table(["cause", "path", f"partition ({partition_run})", f"top ({engine_run})", "engine"], rows), "",
              "The engine column is the top's count plus four times the partition's.", ""]

    groups = count_by([buffer for buffer in partition["buffers"] if buffer["cause"] in "ab"],
                      lambda buffer: buffer["detail"])
    endpoints = partition["endpoints"]
    rows = []
    for group in SPINE_GROUPS + ("link",):
        arrivals = [arrival for arrival in engine["arrivals"] if arrival["group"] == group and arrival["timed"]]
        budget = partition["port_arrivals"].get(group)
        count = groups.get(group, 0)
        if not arrivals or budget is None:
            if count:
                rows.append([group, count, 4 * count, "-", "-", "-", "-", "-"])
            continue
        early = min(arrival["early"] for arrival in arrivals)
        late = min(arrival["late"] for arrival in arrivals)
        justified = late - budget
        members = [buffer for buffer in partition["buffers"] if buffer["cause"] in "ab" and buffer["detail"] == group]
        spared = sum(endpoints[buffer["end"]]["corrected"] + justified >= margin for buffer in members)
        buffered = sum(arrival["buffered"] for arrival in arrivals)
        rows.append([group, count, 4 * count, f"{early:.1f}", f"{late:.1f}", buffered, f"{justified:+.1f}", spared])
    reference = partition["reference"]
    lines += ["Partition inputs", "----------------", "",
              f"The partition's constraints put each input at its group's minimum delay (see the budget page) from "
              f"the clock at its port budget reference register, which the partition alone clocks at "
              f"{reference[1]:.1f} ps (early, FF). "
              f"The top, timed with the partition's FF view, shows when data first reaches each group's pins after "
              f"the copy's clock pin, the least over the four copies. That arrival after the late edge, less the "
              f"budget's start, is the minimum input delay that the launching registers justify. The last column "
              f"counts the group's buffers whose endpoint would keep the {margin:g} ps margin under that delay "
              f"without any hold buffer. It adds the justified delay to the slack under the constraints as they "
              f"stand, so where a group's minimum delay is not 0 it counts that delay twice and overstates the "
              f"buffers spared.", "",
              table(["group", "partition", "engine", "after early edge (ps)", "after late edge (ps)",
                     "top's hold buffers behind", "justified min delay (ps)", "buffers spared"], rows), "",
              "The figures do not take off the delay of the driving cell that the partition's constraints place "
              "at each input.", ""]

    lines += skew_section(partition, engine, partition_run, engine_run)

    rows = []
    levels = [("partition", partition), ("top", engine)] + ([("top, ECO's buffers only", eco)] if eco else [])
    for title, census in levels:
        points = census["endpoints"].values()
        error = census["estimate_error"]
        cells = [title, len(census["buffers"]), len(census["endpoints"])]
        for name in MARGIN_CLASSES:
            chosen = [endpoint for endpoint in points if endpoint["class"] == name]
            cells.append(f"{len(chosen)} / {sum(endpoint['buffers'] for endpoint in chosen)}")
        cells += [sum(endpoint[part] for endpoint in points) for part in ("for_zero", "for_margin", "beyond")]
        cells.append(f"{error['mean']:+.1f} ± {error['deviation']:.1f}")
        rows.append(cells)
    lines += ["Margin", "------", "",
              f"Each repaired endpoint (the end of the worst path through one of its buffers) is timed at FF "
              f"without its hold buffers, on wires estimated from placement in a session that never writes the "
              f"database, and the estimate's error at that endpoint with the buffers in is taken off. Endpoints "
              f"between 0 and {margin:g} ps needed their buffers only for the margin. The next three columns "
              f"spread each endpoint's gain evenly over its buffers and count the buffers that zero slack needs, "
              f"those that only the margin needs, and those beyond it. The last column compares estimated with "
              f"extracted wires at the repaired endpoints, buffers in (mean and deviation).", "",
              table(["level", "buffers", "endpoints"] + [f"{header} (endpoints / buffers)" if index == 0 else header
                                                        for index, header in enumerate(class_headers(margin))]
                    + ["for 0 ps", "for the margin", "beyond", "estimate error (ps)"], rows), ""]
    if eco:
        lines += [f"The last row removes only the {len(eco['buffers'])} buffers that the top lacked before its ECO, "
                  f"so that the earlier buffers and the cells that the ECO resized stay.", ""]

    rows = []
    for title, census in (("partition", partition), ("top", engine)):
        for stage in dict.fromkeys(buffer["stage"] for buffer in
                                   sorted(census["buffers"], key=lambda item: item["stage_order"])):
            members = [buffer for buffer in census["buffers"] if buffer["stage"] == stage]
            classes = count_by(members, lambda buffer: buffer["class"])
            rows.append([title, stage, len(members)] + [classes.get(name, 0) for name in MARGIN_CLASSES])
    lines += ["Repair stages", "-------------", "",
              "The buffers of each level by the repair that added them, and by the slack of their endpoint without "
              "any hold buffer:", "",
              table(["level", "stage", "buffers"] + class_headers(margin), rows), ""]
    return "\n".join(lines)


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.mean(values):+.1f}" if values else "-"


def band_counts(members, figure):
    bands = count_by(members, lambda buffer: skew_band(buffer[figure]))
    return [bands.get(name, 0) for _, _, name in SKEW_BANDS]


def needed(census, members, cut):
    """Buffers of the members that the margin needs with a net skew smaller by cut ps, and no smaller than zero."""
    margin = census["margin"]
    total = 0.0
    for buffer in members:
        endpoint = census["endpoints"][buffer["end"]]
        count, step = endpoint["buffers"], endpoint["step"]
        slack = endpoint["corrected"] + min(cut, max(buffer["net"], 0.0))
        if slack >= margin:
            continue
        if step <= 0:
            total += 1
        else:
            total += min(count, math.ceil((margin - slack) / step)) / count
    return round(total)


def pair_rows(buffers, limit):
    """Buffers by the gated branches at the launch and capture ends, the largest pairs first."""
    pairs = {}
    for buffer in buffers:
        pairs.setdefault((buffer["launch_branch"], buffer["capture_branch"]), []).append(buffer)
    ordered = sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = []
    for (launch, capture), members in ordered[:limit]:
        rows.append([launch, capture, len(members),
                     f"{statistics.mean(buffer['launch_early'] for buffer in members):.1f}",
                     f"{statistics.mean(buffer['capture_late'] for buffer in members):.1f}"]
                    + [mean([buffer[figure] for buffer in members]) for figure in ("skew", "tree", "credit", "net")])
    rest = [buffer for _, members in ordered[limit:] for buffer in members]
    if rest:
        rows.append([f"{len(ordered) - limit} other pairs", "", len(rest), "", ""]
                    + [mean([buffer[figure] for buffer in rest]) for figure in ("skew", "tree", "credit", "net")])
    return rows


def skew_section(partition, engine, partition_run, engine_run):
    """Scan links and the top's register paths by clock skew, and the top's by gated branch."""
    groups = []
    for title, census in (("partition", partition), ("top", engine)):
        chosen = [buffer for buffer in census["buffers"] if clocked(buffer)]
        for key in sorted({cause_key(buffer) for buffer in chosen}, key=row_order):
            groups.append((title, census, key, [buffer for buffer in chosen if cause_key(buffer) == key]))
    bands = [f"{name} ps" for _, _, name in SKEW_BANDS]
    skew_rows = [[title, key[0], key[1], len(members)] + band_counts(members, "skew")
                 + [mean([buffer["skew"] for buffer in members])] for title, _, key, members in groups]
    net_rows = [[title, key[0], key[1], len(members)] + band_counts(members, "net")
                + [mean([buffer[figure] for buffer in members]) for figure in ("tree", "credit", "net")]
                for title, _, key, members in groups]
    cuts = (0, 5, 10, 20)
    needed_rows = [[title, key[0], key[1], len(members)] + [needed(census, members, cut) for cut in cuts]
                   for title, census, key, members in groups]
    pair_header = ["launch branch", "capture branch", "buffers", "launch early (ps)", "capture late (ps)",
                   "skew (ps)", "tree (ps)", "credit (ps)", "net (ps)"]
    lines = ["Clock skew", "----------", "",
             f"For each scan link and each of the top's register-to-register paths, the census takes the clock "
             f"arrivals at FF as the hold check does, the launch edge early at the launching flop and the capture "
             f"edge late at the capturing one. The skew is capture less launch. A path from a scan input port is "
             f"launched at the data's arrival at the port, which the constraints count from a register's clock. "
             f"The partition's rows count one copy (run {partition_run}), the top's are of run {engine_run}.", "",
             table(["level", "cause", "path", "buffers"] + bands + ["mean (ps)"], skew_rows), "",
             "Part of that skew is the derates', which take each early edge early and each late one late. "
             "The tree's own skew is taken between the middles of each end's early and late edge. The check gives "
             "back the derates on the part of the tree that both ends share (the reconvergence credit), so a "
             "path needs its buffers for the skew less that credit (net):", "",
             table(["level", "cause", "path", "buffers"] + [f"net {band}" for band in bands]
                   + ["tree (ps)", "credit (ps)", "net (ps)"], net_rows), ""]

    registers = [buffer for buffer in engine["buffers"] if buffer["detail"] == "top_register_to_register"]
    if registers:
        lines += ["The top's register-to-register buffers by the clock gate nearest above each end (the clock's "
                  "name where no gate lies between the flop and its port), with mean figures:", "",
                  table(pair_header, pair_rows(registers, BRANCH_PAIRS)), ""]
    links = [buffer for buffer in engine["buffers"] if buffer["cause"] == "d" and buffer["launch_branch"] != "-"]
    if links:
        lines += ["The top's scan-link buffers from a flop, in the same way:", "",
                  table(pair_header, pair_rows(links, BRANCH_PAIRS)), ""]
    splits = {}
    for buffer in registers + links:
        splits.setdefault(buffer["split"], []).append(buffer)
    ordered = sorted(splits.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = [[split, sum(buffer["cause"] == "e" for buffer in members), sum(buffer["cause"] == "d" for buffer in members),
             mean([buffer["credit"] for buffer in members]), mean([buffer["net"] for buffer in members])]
            for split, members in ordered[:BRANCH_PAIRS]]
    rest = [buffer for _, members in ordered[BRANCH_PAIRS:] for buffer in members]
    if rest:
        rows.append([f"{len(ordered) - BRANCH_PAIRS} other pins", sum(buffer["cause"] == "e" for buffer in rest),
                     sum(buffer["cause"] == "d" for buffer in rest), mean([buffer["credit"] for buffer in rest]),
                     mean([buffer["net"] for buffer in rest])])
    if rows:
        lines += ["The same buffers of the top by the last clock pin that the launch and capture paths share, "
                  "where the credit stops:", "",
                  table(["last shared pin", "register paths", "scan links", "credit (ps)", "net (ps)"], rows), ""]
    lines += ["The buffers that the margin needs as the skew stands and with a net skew smaller by the amount "
              "given, though never below zero. Each endpoint's slack without its buffers rises by that amount, "
              "and a buffer's delay is taken as in the margin table below:", "",
              table(["level", "cause", "path", "buffers", "needed"] + [f"needed, {cut} ps less" for cut in cuts[1:]],
                    needed_rows), ""]
    return lines


def write_list(arguments):
    before = set(hold_names(arguments.before))
    after = hold_names(arguments.after)
    if not after:
        raise CensusError(f"{arguments.after} holds no hold buffer")
    added = [name for name in after if name not in before]
    pathlib.Path(arguments.out).write_text("".join(f"{name}\n" for name in added))
    print(f"hold census: {len(added)} of the {len(after)} hold buffers of {arguments.after} are new since "
          f"{arguments.before}")


def write_summary(arguments):
    stages = {}
    for level, label, definition in arguments.stage:
        print(f"hold census: reading the {label} stage of the {level} from {definition}")
        names = set(hold_names(definition))
        if not names:
            raise CensusError(f"{definition} holds no hold buffer")
        stages.setdefault(level, []).append((label, names))
    last = dict(arguments.last_stage)
    runs = dict(arguments.run)
    censuses = {}
    for name, path in (("partition", arguments.partition), ("engine", arguments.engine), ("eco", arguments.eco)):
        if path is None:
            continue
        census = read_census(path)
        level = census["level"]
        if name != "eco" and level != name:
            raise CensusError(f"{path} is a census of the {level}, not of the {name}")
        analyse(census)
        mark_stages(census, stages.get(level, []), last.get(level, "last"))
        order = [label for label, _ in stages.get(level, [])] + [last.get(level, "last")]
        for buffer in census["buffers"]:
            buffer["stage_order"] = order.index(buffer["stage"])
        censuses[name] = census
        title = {"partition": "Hold census of the partition", "engine": "Hold census of the top",
                 "eco": "Hold census of the top's ECO buffers"}[name]
        report = pathlib.Path(arguments.out).parent / (pathlib.Path(path).stem + ".rpt")
        report.write_text(level_report(census, title))
        counts = count_by(census["buffers"], lambda buffer: buffer["cause"])
        print(f"hold census: {report}: {len(census['buffers'])} buffers, "
              + ", ".join(f"{cause} {counts[cause]}" for cause in sorted(counts)))
    text = summary(censuses["partition"], censuses["engine"], censuses.get("eco"), runs)
    pathlib.Path(arguments.out).write_text(text)
    print(f"hold census: {arguments.out} written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="hold buffers of one DEF that an earlier one lacks")
    listing.add_argument("--before", required=True)
    listing.add_argument("--after", required=True)
    listing.add_argument("--out", required=True)
    summing = commands.add_parser("summary", help="level reports and the summary table")
    summing.add_argument("--partition", required=True)
    summing.add_argument("--engine", required=True)
    summing.add_argument("--eco")
    summing.add_argument("--stage", nargs=3, action="append", default=[], metavar=("LEVEL", "LABEL", "DEF"))
    summing.add_argument("--last-stage", nargs=2, action="append", default=[], metavar=("LEVEL", "LABEL"))
    summing.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "NAME"))
    summing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "list":
            write_list(arguments)
        else:
            write_summary(arguments)
    except (CensusError, OSError) as error:
        print(f"hold census: FAIL\n{error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
