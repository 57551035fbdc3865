"""Compares the traced scan chains with the lengths and inversions seen in the shift simulation."""

import argparse
import os
import sys

CHAIN_LIMIT = 600

# A length is accepted only if at least this many samples after it agree with the input.
WINDOW = 256


def read_trace(path):
    chains = {}
    errors = []
    flops = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "flops" and len(fields) == 2:
                flops = int(fields[1])
            elif fields[0] == "chain" and len(fields) >= 6:
                chains[int(fields[1])] = {
                    "clock": fields[2],
                    "length": int(fields[3]),
                    "inversion": int(fields[4]),
                    "status": " ".join(fields[5:]),
                }
            elif fields[0] == "error":
                errors.append(" ".join(fields[1:]))
            else:
                errors.append(f"{path}:{number}: cannot read '{line.strip()}'")
    if flops is None:
        errors.append(f"{path} gives no flop count")
    return chains, errors, flops or 0


def read_shift(path, width):
    samples = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4 or len(fields[2]) != width or len(fields[3]) != width:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            domain, index = fields[0], int(fields[1])
            rows = samples.setdefault(domain, [])
            if index != len(rows):
                raise ValueError(f"{path}:{number}: sample {index} out of order")
            rows.append((fields[2], fields[3]))
    return samples


def shift_matches(rows, chain, width):
    position = width - 1 - chain
    inputs = [row[0][position] for row in rows]
    outputs = [row[1][position] for row in rows]
    matches = []
    for length in range(1, len(rows) - WINDOW + 1):
        if outputs[length] not in "01":
            continue
        inversion = int(outputs[length] != inputs[0])
        expected = "10" if inversion else "01"
        if all(outputs[sample] == expected[int(inputs[sample - length])]
               for sample in range(length, len(rows))):
            matches.append((length, inversion))
    return matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--samples", type=int, required=True)
    parser.add_argument("--problem", action="append", default=[], help="earlier failure to report")
    arguments = parser.parse_args()

    problems = list(arguments.problem)
    chains, flops = {}, 0
    if os.path.exists(arguments.chains):
        chains, errors, flops = read_trace(arguments.chains)
        problems += errors
    else:
        problems.append(f"no chain trace {arguments.chains}")
    width = len(chains)
    if sorted(chains) != list(range(width)):
        problems.append(f"chain numbers {sorted(chains)} are not 0 to {width - 1}")

    samples = {}
    if os.path.exists(arguments.shift):
        try:
            samples = read_shift(arguments.shift, width)
        except ValueError as error:
            problems.append(str(error))
    else:
        problems.append(f"no shift record {arguments.shift}")

    passed = 0
    traced_total = 0
    simulated_total = 0
    for chain in sorted(chains):
        trace = chains[chain]
        traced_total += trace["length"]
        domain = "clk_ctrl" if trace["clock"] == "clk_ctrl" else "clk_core"
        rows = samples.get(domain, [])
        if len(rows) != arguments.samples:
            result = f"{len(rows)} of {arguments.samples} samples on {domain}"
            matches = []
        else:
            matches = shift_matches(rows, chain, width)
            if len(matches) == 1:
                simulated_total += matches[0][0]
                result = "simulated length {} inversion {}".format(*matches[0])
            else:
                result = f"{len(matches)} shift lengths fit in simulation"

        faults = []
        if trace["status"] != "ok":
            faults.append(f"trace {trace['status']}")
        if trace["length"] > CHAIN_LIMIT:
            faults.append(f"over {CHAIN_LIMIT} flops")
        if matches != [(trace["length"], trace["inversion"])]:
            faults.append(f"trace gives length {trace['length']} inversion {trace['inversion']}")
        verdict = "FAIL " + ", ".join(faults) if faults else "pass"
        print(f"chain {chain:2} {trace['clock']:8} {trace['length']:4} flops: {result}: {verdict}")
        if not faults:
            passed += 1

    if traced_total != flops:
        problems.append(f"traced chains hold {traced_total} of {flops} flops")
    if simulated_total != flops:
        problems.append(f"simulated chains shift through {simulated_total} of {flops} flops")
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if len(problems) > 40:
        print(f"problem: {len(problems) - 40} more problems")

    success = not problems and width > 0 and passed == width
    print(f"CHECK scan-shift {'PASS' if success else 'FAIL'} {passed}/{width} ({flops} flops)")
    return 0 if success else 1


if __name__ == "__main__":
    sys.exit(main())
