#!/usr/bin/env python3
"""Break one scan chain of a partition netlist."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "scripts"))
import scan_chains  # noqa: E402


def written(net):
    """A net's name as the netlist spells it."""
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="buffer_partition")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--other", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = scan_chains.Module(args.netlist, args.top)
    module.link(scan_chains.read_directions(args.models))
    broken, _, _, _ = scan_chains.trace(module, args.chain, {})
    other, _, _, _ = scan_chains.trace(module, args.other, {})

    # Feed a flop halfway along the chain from the other chain's flop at the same place
    position = len(broken) // 2
    victim = broken[position]
    source = module.pin_net(other[position], "SI")
    old = module.pin_net(victim, "SI")
    text = pathlib.Path(args.netlist).read_text()
    name = re.escape(written(victim))
    instance = re.search(rf"\w+ {name}\s*\((.*?)\);", text, flags=re.S)
    if instance is None:
        print(f"scan break: FAIL, instance {victim} not found in the text")
        return 1
    body = instance.group(0)
    if f".SI({written(old)})" not in body:
        print(f"scan break: FAIL, .SI({written(old)}) not found on {victim}")
        return 1
    changed = body.replace(f".SI({written(old)})", f".SI({written(source)})")
    pathlib.Path(args.out).write_text(text[:instance.start()] + changed + text[instance.end():])
    print(f"scan break: chain {args.chain} flop {position} from the output ({victim}) now takes "
          f"its scan input from {source} of chain {args.other}, was {old}; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
