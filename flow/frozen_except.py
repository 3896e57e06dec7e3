#!/usr/bin/env python3
"""Print the except list of a revision's [frozen] table from its ECO patch.

The patch (build/flow/results/asap7/taveta_dmb/REVISION/6_0_eco_patch.json,
written by flow/eco_diff.py) lists the base cells that the revision sweeps and
the flops that it adds. The first leave the placement of the frozen database,
the second join its clock tree; every other start cell must stay as it was.

    python3 flow/frozen_except.py eco1
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: frozen_except.py REVISION")
    revision = sys.argv[1]
    path = f"build/flow/results/asap7/taveta_dmb/{revision}/6_0_eco_patch.json"
    with open(path) as stream:
        patch = json.load(stream)
    removed = sorted(patch["remove"])
    flops = sorted(flop["name"] for flop in patch["flops"])
    if not removed and not flops:
        sys.exit(f"frozen_except: {path} removes and adds no cell")
    print(f"# printed by flow/frozen_except.py {revision} from its patch:"
          f" {len(removed)} removed cells, {len(flops)} added flops")
    print("except = [")
    for name in removed + flops:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
