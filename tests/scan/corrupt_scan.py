#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"header": words[1:3], "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    return chains


def write_chains(path, chains):
    with open(path, "w") as chain_file:
        for chain in chains:
            index, clock = chain["header"]
            chain_file.write(f"chain {index} {clock} {len(chain['flops'])}\n")
            chain_file.writelines(f"{flop}\n" for flop in chain["flops"])


def rewire(text, flop, connect):
    if re.fullmatch(r"[A-Za-z_][\w$]*", flop):
        start = re.search(r"\s" + re.escape(flop) + r"\s*\(", text)
    else:
        start = re.search(r"\\" + re.escape(flop) + r"\s+\(", text)
    if not start:
        sys.exit(f"no instance {flop} in the netlist")
    end = text.index(");", start.end())
    block = text[start.start():end]
    output = re.search(r"\.Q\(([^()]*)\)", block).group(1)
    new_block, count = re.subn(r"\.SCD\([^()]*\)", lambda _: f".SCD({connect(output)})", block)
    if count != 1:
        sys.exit(f"{flop} has no SCD pin")
    return text[:start.start()] + new_block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap", "drop", "move", "no-chain", "loop", "open"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()

    # Positions lie in the middle of the longer chains, away from both ports.
    if args.kind == "swap":
        flops = chains[4]["flops"]
        flops[100], flops[101] = flops[101], flops[100]
    elif args.kind == "drop":
        del chains[7]["flops"][500]
    elif args.kind == "move":
        chains[8]["flops"].insert(0, chains[7]["flops"].pop())
    elif args.kind == "no-chain":
        del chains[-1]
    elif args.kind == "loop":
        netlist = rewire(netlist, chains[2]["flops"][300], lambda output: output)
    elif args.kind == "open":
        netlist = rewire(netlist, chains[9]["flops"][200], lambda output: "")

    write_chains(args.chains_out, chains)
    with open(args.netlist_out, "w") as netlist_file:
        netlist_file.write(netlist)


if __name__ == "__main__":
    main()
