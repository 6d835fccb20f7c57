#!/usr/bin/env python3
"""Chain lengths and output inversions of the top's 40 scan ports, from the chain definitions of both levels."""
import sys


def read_chains(path):
    chains = {}
    last_inversions = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains[int(fields[1])] = int(fields[4])
            elif len(fields) == 4:
                chain, stage, inversions = int(fields[0]), int(fields[1]), int(fields[3])
                if stage == chains[chain] - 1:
                    last_inversions[chain] = inversions
    if sorted(chains) != list(range(8)) or sorted(last_inversions) != list(range(8)):
        sys.exit(f"{path}: expected chains 0 to 7, each with its last stage")
    # the last stage's QN inverts once more on its way to the port
    return {chain: (chains[chain], (last_inversions[chain] + 1) % 2) for chain in chains}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_spec.py PARTITION_CHAINS TOP_CHAINS OUTPUT")
    partition = read_chains(sys.argv[1])
    top = read_chains(sys.argv[2])
    with open(sys.argv[3], "w") as out:
        for group in range(5):
            source = top if group == 4 else partition
            for chain in range(8):
                length, parity = source[chain]
                out.write(f"{8 * group + chain} {length} {parity}\n")


if __name__ == "__main__":
    main()
