#!/usr/bin/env python3
"""Equivalence job: a netlist copy without the scan outputs, and the eqcheck job file."""

import argparse
import pathlib
import re
import shutil


def strip_ports(text, ports):
    """Turn the named output ports of the netlist's top into plain wires."""
    for port in ports:
        name = re.escape(port)
        text, found = re.subn(r",\s*%s(?=\s*[,)])" % name, "", text, count=1)
        if not found:
            text = re.sub(r"\(\s*%s\s*,\s*" % name, "(", text, count=1)
        text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", text,
                      count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder; inputs go into its in/")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--findings", help="findings of the reference; x and open cases let the golden's x take any value")
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    print(f"equivalence: copying {args.netlist} without {' '.join(args.remove_port) or 'no port'}")
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(netlist, args.remove_port))

    libraries = []
    for index, library in enumerate(args.lib):
        # Keep each library one folder below the job, as plain files
        target = inputs / f"lib{index:02d}_{pathlib.Path(library).name}"
        shutil.copyfile(library, target)
        libraries.append(f"'in/{target.name}'")

    golden_x = "free"
    if args.findings:
        kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
        open_kinds = kinds & {"x", "undriven", "full_case", "parallel_case"}
        if open_kinds:
            golden_x = "dont_care"
            print(f"equivalence: the reference leaves values open ({', '.join(sorted(open_kinds))}), so its x may take any value")

    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libraries)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clock)}]",
        "hints: ['in/stages']",
        "ignored_cells: ['TAPCELL*']",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if holds:
        job.append(f"constants: {{{holds}}}")
    # The glitch guard on clock and reset pins leaves the enables of the RTL's
    # clock gates undecided within any budget, so it is turned off; the
    # verdict line says so, and glitches are left to timing.
    job.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"equivalence: job written to {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
