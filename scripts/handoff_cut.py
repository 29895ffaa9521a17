#!/usr/bin/env python3
"""Bad copies of the hand-off folder, and the refusals expected of them."""

import argparse
import pathlib
import re
import shutil
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cuts", required=True, help="table of cuts: case, file, cut, argument, expected refusal")
    parser.add_argument("--good", help="hand-off folder to copy")
    parser.add_argument("--bad", help="folder to hold one bad copy for each case")
    parser.add_argument("--expect", nargs=2, metavar=("CASE", "LOG"), help="check that the log refuses the case")
    return parser.parse_args()


def fail(message):
    print(f"handoff cut: FAIL {message}", flush=True)
    sys.exit(1)


def read_cuts(path):
    cuts = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path} line {number} has {len(fields)} fields, not 5 separated by tabs")
        cuts.append(dict(zip(("case", "file", "cut", "argument", "expected"), fields), line=number))
    if not cuts:
        fail(f"{path} holds no cut")
    return cuts


def drop_net(source, target, net):
    """Copy a SPEF without the named net's section."""
    text = source.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    keys = [key for key, name in names.items() if name == net] or [net]
    pattern = re.compile(rf"^\*D_NET ({'|'.join(re.escape(key) for key in keys)}) .*?^\*END\n", re.S | re.M)
    cut, count = pattern.subn("", text, count=1)
    if count != 1:
        fail(f"{source.name} has no net {net}")
    target.write_text(cut)


def rename_master(source, target, argument):
    """Copy a netlist with the first instance of one master given another, unknown master."""
    old, new = argument.split()
    text = source.read_text()
    cut, count = re.subn(rf"^(\s*){re.escape(old)}(\s)", rf"\g<1>{new}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{source.name} has no instance of {old}")
    target.write_text(cut)


def make_bad(good, bad, cuts):
    for case in sorted({cut["case"] for cut in cuts}):
        folder = bad / case
        folder.mkdir(parents=True)
        for path in sorted(good.iterdir()):
            if path.is_file() and path.name != "MANIFEST.rst":
                (folder / path.name).symlink_to(path.resolve())
        for cut in (cut for cut in cuts if cut["case"] == case):
            target = folder / cut["file"]
            if not target.is_symlink():
                fail(f"case {case}: {cut['file']} is not in {good}")
            source = target.resolve()
            target.unlink()
            if cut["cut"] == "remove":
                pass
            elif cut["cut"] == "replace":
                shutil.copyfile(cut["argument"], target)
            elif cut["cut"] == "drop-net":
                drop_net(source, target, cut["argument"])
            elif cut["cut"] == "rename-master":
                rename_master(source, target, cut["argument"])
            else:
                fail(f"line {cut['line']}: no cut is called {cut['cut']}")
            print(f"handoff cut: {case}: {cut['cut']} {cut['file']} {cut['argument']}".rstrip(), flush=True)


def check_log(case, log, cuts):
    text = pathlib.Path(log).read_text() if pathlib.Path(log).is_file() else fail(f"{log} does not exist")
    missing = 0
    for cut in (cut for cut in cuts if cut["case"] == case):
        if cut["expected"] in text:
            print(f"handoff cut: {case}: refused as expected, '{cut['expected']}'", flush=True)
        else:
            print(f"handoff cut: {case}: the log does not say '{cut['expected']}'", flush=True)
            missing += 1
    if missing:
        fail(f"case {case}: {missing} expected refusals are not in {log}")


def main():
    arguments = parse_arguments()
    cuts = read_cuts(arguments.cuts)
    if arguments.expect:
        check_log(*arguments.expect, cuts)
    elif arguments.good and arguments.bad:
        make_bad(pathlib.Path(arguments.good), pathlib.Path(arguments.bad), cuts)
    else:
        fail("give --good and --bad, or --expect")


if __name__ == "__main__":
    main()
