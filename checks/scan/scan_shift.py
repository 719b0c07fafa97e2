import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from run_bench import MODELS

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) on (\w+): (\d+) flip-flops")
BENCH_CHAIN = re.compile(r"^SCAN chain (\d+) length (-?\d+) latency (-?\d+)( MISS.*)?$")
FLOP_CELL = re.compile(r"^\s*sky130_fd_sc_hd__s?e?df\w*\s")
SPARE_CELL = re.compile(r"^\s*\S+\s+\\?spare_")


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def read_chains(log):
    # The last stitch in the log wins, as a log can hold more than one run.
    chains = {}
    with open(log) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                if match.group(1) == "0":
                    chains = {}
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def read_netlist(netlist):
    ports = None
    flops = 0
    spares = 0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*output\s+\[(\d+):0\]\s+scan_out\s*;", line)
            if match:
                ports = int(match.group(1)) + 1
            if FLOP_CELL.match(line):
                # Spare flip-flops stay out of the chains by design, so they are counted apart.
                if SPARE_CELL.search(line):
                    spares += 1
                else:
                    flops += 1
    return ports, flops, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="placement log holding the stitched chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # CHAIN RECORD
    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    ports, flops, spares = read_netlist(args.netlist)
    if ports is None:
        fail("the netlist has no scan_out port")
    with open(BENCH) as handle:
        bench_chains = int(re.search(r"localparam int CHAINS = (\d+);", handle.read()).group(1))
    if ports != bench_chains:
        fail(f"the netlist has {ports} scan outputs, the bench {bench_chains}")
    if sorted(chains) != list(range(ports)):
        fail(f"the chain record lists chains {sorted(chains)} for {ports} scan outputs")
    in_chains = sum(length for _, length in chains.values())
    if in_chains != flops:
        fail(f"{flops} flip-flops in the netlist besides {spares} spares, {in_chains} in chains")

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n")
        handle.write("\n".join(MODELS + [os.path.abspath(args.netlist), BENCH]) + "\n")
    plusargs = " ".join(f"+length_{chain}={length}" for chain, (_, length) in sorted(chains.items()))
    command = args.simulate.format(files=shlex.quote(files), top="scan_shift_tb", seed=args.seed,
                                   plusargs=plusargs)
    log = os.path.join(args.out, "scan_shift.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode

    # VERDICT
    results = {}
    verdict = None
    errors = 0
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            match = BENCH_CHAIN.match(line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                verdict = line
            elif re.match(r"^(ERROR|%Error|Error)", line):
                errors += 1
    if status != 0 or verdict is None or errors:
        fail(f"the simulation ended with status {status}, {errors} errors and no verdict; see {log}")
    misses = []
    for chain, (clock, length) in sorted(chains.items()):
        if chain not in results:
            misses.append(f"chain {chain} not reported")
            continue
        bench_length, latency = results[chain]
        if bench_length != length or latency != length:
            misses.append(f"chain {chain} on {clock} latency {latency} for {length} flip-flops")
    if misses or not verdict.startswith("SCAN PASS"):
        fail("; ".join(misses) or verdict)
    longest = max(length for _, length in chains.values())
    print(f"SCAN SHIFT PASS {len(chains)} chains, {flops} flip-flops, each pattern at scan_out after exactly "
          f"its chain's length (longest {longest}); {spares} spare flip-flops outside the chains")


if __name__ == "__main__":
    main()
