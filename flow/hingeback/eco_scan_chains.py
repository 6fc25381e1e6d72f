# ----------------------------------------------------------------------------
# eco_scan_chains.py
# Scan chain lengths of the ECO chip
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--flops", required=True)
parser.add_argument("--log", required=True)
args = parser.parse_args()

# Frozen chains
lengths = {}
with open(args.chains) as chains:
    for line in chains:
        match = re.fullmatch(r"chain (\d+) length (\d+)", line.strip())
        if not match:
            sys.exit(f"eco_scan_chains: unread line in {args.chains}: {line.strip()}")
        lengths[int(match.group(1))] = int(match.group(2))

chain_of = {}
with open(args.flops) as flops:
    for line in flops:
        chain, name = line.split(maxsplit=1)
        chain_of[name.strip()] = int(chain)

# New flops, placed ahead of a frozen flop by the ECO stage
added = {chain: 0 for chain in lengths}
groups = 0
with open(args.log) as log:
    for line in log:
        match = re.fullmatch(r"scan: (\d+) flops of (\S+) ahead of (\S+)", line.strip())
        if not match:
            continue
        reference = match.group(3)
        if reference not in chain_of:
            sys.exit(f"eco_scan_chains: {reference} is on no frozen chain")
        added[chain_of[reference]] += int(match.group(1))
        groups += 1

if groups == 0:
    sys.exit(f"eco_scan_chains: no stitched flops in {args.log}")

for chain in sorted(lengths):
    print(f"chain {chain} length {lengths[chain] + added[chain]}")
print(f"eco_scan_chains: {sum(added.values())} new flops in {groups} groups", file=sys.stderr)
