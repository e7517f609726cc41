#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift through every chain of the routed netlists
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
import verdict  # noqa: E402

KEY = "scan_shift"
HERE = os.path.dirname(os.path.abspath(__file__))

LEVELS = {
    "port": {"top": "mbx_port", "harness": "scan_shift_port_tb"},
    "top":  {"top": "darkhan_mbx", "harness": "scan_shift_top_tb"},
}
MACRO_MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_128x64.sv",
                "rtl/models/fakeregfile_64x64.sv"]

# Bits compared behind the longest chain, beyond its own length
PATTERN_MARGIN = 256

# Shift cycles with the functional clocks running, at most twice the margin
FUNCTIONAL_CYCLES = 512


def prepare(arguments):
    port_netlist = os.path.join(arguments.port_dir, "final.v")
    top_netlist = os.path.join(arguments.top_dir, "final.v")
    os.makedirs(arguments.out, exist_ok=True)
    for level in arguments.levels:
        needed = [port_netlist] + ([top_netlist] if level == "top" else [])
        missing = [path for path in needed + [arguments.cells] if not os.path.isfile(path)]
        if missing:
            verdict.finish(KEY, verdict.CANNOT_RUN, f"missing {' '.join(missing)}", arguments.pending_file)

        # Expected chains from the netlist
        try:
            if level == "port":
                chains = scan_chains.chains_of(port_netlist, "mbx_port")
            else:
                chains = scan_chains.chains_of(top_netlist, "darkhan_mbx", port_netlist)
        except (OSError, ValueError, KeyError) as error:
            verdict.finish(KEY, verdict.CANNOT_RUN, f"netlist of level {level} not readable: {error}",
                           arguments.pending_file)
        # A broken chain counts with the flops traced up to the break.
        longest = max([chain.flops for chain in chains] + [1])
        cycles = 2 * longest + 2 * PATTERN_MARGIN
        expected = {
            "cycles": cycles,
            "pattern": longest + PATTERN_MARGIN,
            "chains": [{"out": chain.out_port, "in": chain.in_port, "flops": chain.flops,
                        "inverters": chain.inverters, "buffers": chain.buffers,
                        "parity": chain.parity, "error": chain.error} for chain in chains],
        }
        with open(os.path.join(arguments.out, f"{level}.chains.json"), "w") as handle:
            json.dump(expected, handle, indent=1)

        # Simulator arguments
        files = [arguments.cells] + [os.path.abspath(path) for path in MACRO_MODELS]
        files += needed + [os.path.join(HERE, "scan_shifter.sv"),
                           os.path.join(HERE, LEVELS[level]["harness"] + ".sv")]
        record = os.path.join(arguments.out, f"{level}.rec")
        for stale in (record, os.path.join(arguments.out, f"{level}.status"),
                      os.path.join(arguments.out, f"{level}.log")):
            if os.path.exists(stale):
                os.remove(stale)
        with open(os.path.join(arguments.out, f"{level}.f"), "w") as handle:
            handle.write(f"+incdir+{HERE}\n")
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
            handle.write(f"+cycles={cycles}\n+record={record}\n")

            # Every flop holds a compared bit from the longest chain's fill
            # until the last compared bit enters.
            handle.write(f"+functional_from={longest}\n+functional_cycles={FUNCTIONAL_CYCLES}\n")
        print(f"scan_shift: level {level}, {len(chains)} chains, longest {longest} flops in the netlist, "
              f"{cycles} shift cycles")


def read_record(path, chains):
    """Scan inputs and outputs per chain as integers, bit t = cycle t."""
    applied = [0] * chains
    observed = [0] * chains
    unknown = [0] * chains
    cycles = 0
    with open(path) as handle:
        for cycle, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                raise ValueError(f"line {cycle + 1} of {path} is not a record line")
            for chain in range(chains):
                column = chains - 1 - chain
                if fields[0][column] == "1":
                    applied[chain] |= 1 << cycle
                value = fields[1][column]
                if value == "1":
                    observed[chain] |= 1 << cycle
                elif value != "0":
                    unknown[chain] |= 1 << cycle
            cycles = cycle + 1
    return applied, observed, unknown, cycles


def best_lag(applied, observed, unknown, cycles, pattern):
    """Lag and polarity with the fewest mismatches over at least pattern bits."""
    best = None
    for lag in range(1, cycles - pattern + 1):
        mask = (1 << (cycles - lag)) - 1
        difference = ((observed >> lag) ^ applied) & mask
        bad_bits = (unknown >> lag) & mask
        for parity in (0, 1):
            mismatches = ((difference ^ (mask if parity else 0)) | bad_bits).bit_count()
            if best is None or mismatches < best[0]:
                best = (mismatches, lag, parity, cycles - lag)
        if best[0] == 0:
            break
    return best


def judge(arguments):
    report = ["Scan shift through every chain of the routed netlists", ""]
    failures = []
    counts = []
    for level in arguments.levels:
        expected_path = os.path.join(arguments.out, f"{level}.chains.json")
        record = os.path.join(arguments.out, f"{level}.rec")
        log = os.path.join(arguments.out, f"{level}.log")
        status = verdict.simulation_status(os.path.join(arguments.out, f"{level}.status"))
        if status is None or not os.path.isfile(expected_path):
            verdict.finish(KEY, verdict.CANNOT_RUN, f"level {level} was not simulated", arguments.pending_file)
        finished = os.path.isfile(log) and "SCAN SHIFT DONE" in open(log, errors="replace").read()
        if status != 0 or not finished or not os.path.isfile(record):
            reason = "timed out" if status == 124 else f"exit {status}"
            verdict.finish(KEY, verdict.CANNOT_RUN,
                           f"simulation of level {level} did not finish ({reason}, see {log})", arguments.pending_file)
        expected = json.load(open(expected_path))
        chains = expected["chains"]
        try:
            applied, observed, unknown, cycles = read_record(record, len(chains))
        except (OSError, ValueError) as error:
            verdict.finish(KEY, verdict.CANNOT_RUN, str(error), arguments.pending_file)
        if cycles != expected["cycles"]:
            verdict.finish(KEY, verdict.CANNOT_RUN,
                           f"level {level} recorded {cycles} of {expected['cycles']} cycles", arguments.pending_file)

        # Measured lag against the netlist
        report += [f"Level {level}: {cycles} shift cycles, at least {expected['pattern']} bits compared per chain", "",
                   f"{'chain':<18} {'netlist':>8} {'inv':>4} {'measured':>9} {'polarity':>9} "
                   f"{'mismatch':>9}  verdict"]
        for index, chain in enumerate(chains):
            mismatches, lag, parity, compared = best_lag(applied[index], observed[index], unknown[index],
                                                         cycles, expected["pattern"])
            polarity = "inverted" if parity else "true"
            problems = []
            if chain["error"]:
                problems.append(f"netlist trace: {chain['error']}")
            if mismatches:
                problems.append(f"pattern does not arrive ({mismatches} of {compared} bits differ at best lag {lag})")
            elif not chain["error"] and (lag != chain["flops"] or parity != chain["parity"]):
                problems.append(f"length {lag} {polarity}, netlist gives {chain['flops']} "
                                f"{'inverted' if chain['parity'] else 'true'}")
            line = (f"{chain['out']:<18} {chain['flops']:>8} {chain['inverters']:>4} "
                    f"{lag if not mismatches else '-':>9} {polarity if not mismatches else '-':>9} "
                    f"{mismatches:>9}  {'MISS ' + '; '.join(problems) if problems else 'pass'}")
            report.append(line)
            if problems:
                failures.append(f"{chain['out']} ({level}): {problems[0]}")
                print(f"scan_shift: MISS {chain['out']} ({level}): {'; '.join(problems)}")
            else:
                counts.append(lag)
        report.append("")

    report_path = os.path.join(arguments.report_dir, "report.txt")
    verdict.write_report(report_path, report)
    total = sum(len(json.load(open(os.path.join(arguments.out, f"{level}.chains.json")))["chains"])
                for level in arguments.levels)
    if failures:
        summary = (f"{len(failures)} of {total} scan chains do not shift their pattern through "
                   f"(limit 0), first {failures[0]}; report {report_path}")
        verdict.finish(KEY, verdict.MISS, summary, arguments.pending_file)
    summary = (f"{total} of {total} scan chains shift their pattern through (levels {', '.join(arguments.levels)}, "
               f"{min(counts)} to {max(counts)} flops), 0 failing against 0; report {report_path}")
    verdict.finish(KEY, verdict.PASS, summary, arguments.pending_file)


def main():
    parser = argparse.ArgumentParser(description="scan shift check of the routed netlists")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--port-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--cells", required=True, help="cell model file")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--levels", default="port,top")
    parser.add_argument("--pending-file", default=None)
    arguments = parser.parse_args()
    arguments.levels = [level for level in arguments.levels.split(",") if level]
    arguments.cells = os.path.abspath(arguments.cells)
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
