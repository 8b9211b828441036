#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation of the lane or top netlist
# ============================================================================

# Seen to fail on three broken copies of the placed lane netlist, whose
# unbroken original passes. With the SCD pin behind the first flip-flop of
# chain 3 tied low,
#
#   sed 's/\.SCD(\\operation\[0\]\[111\] )/.SCD(1'"'"'b0)/' lane.v > lane_cut.v
#
# the run ended "FAIL scan-sim-lane: 5 errors": the netlist trace found chain
# 3 tied to 1'b0 after 256 flip-flops, and in both simulators no delay of its
# output matched its input. With that pin left open instead, Icarus also
# counted 129 unknown output bits. With the SCD nets of the second
# flip-flops of chains 5 and 6 exchanged, each output repeated the other
# chain's input, and the run failed with 12 errors.

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_support import (ROOT, THREADS, CheckError, Log, cell_models, check_models,
                         describe_file, macro_stubs, netlist_from, parse_netlist,
                         pin_bits, port_directions, require_file, require_icarus, run)

MAX_LENGTH = 600
COMPARE_CYCLES = 128
LANE_CHAINS = 8
TOP_CHAINS = 16
LANES = 4

SCAN_FLOP = re.compile(r"sg13g2_sdf")
STORAGE = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


# ============================================================================
# Chains in the netlist
# ============================================================================

class ChainTracer:
    """Follows each scan output back through buffers and scan flip-flops
    to a scan input, into the partitions where they are linked in."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            inner = self.modules.get(instance.cell)
            directions = inner.ports if inner else self.directions.get(instance.cell, {})
            for pin, nets in instance.pins.items():
                if directions.get(pin) != "output":
                    continue
                for key, net in zip(pin_bits(inner, pin, len(nets)), nets):
                    drivers.setdefault(net, []).append((instance, key))
        for left, right in module.assigns:
            drivers.setdefault(left, []).append((None, right))
        self.drivers[module.name] = drivers
        return drivers

    def input_bits(self, module):
        bits = set()
        for name, direction in module.ports.items():
            if direction == "input":
                bits.update(module.bits(name))
        return bits

    @staticmethod
    def single(instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{instance.cell} {instance.name} has no net on {pin}")
        return nets[0]

    def trace(self, module_name, port_bit):
        """Scan input bit, flip-flops from the output end and inversion."""
        key = (module_name, port_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = self.input_bits(module)
        net = port_bit
        flops = []
        inverted = False
        seen = set()
        while net not in inputs:
            if net in seen:
                raise CheckError(f"{module_name} {port_bit}: loop at {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise CheckError(f"{module_name} {port_bit}: tied to {net} after {len(flops)} flip-flops")
            entries = drivers.get(net, [])
            if len(entries) != 1:
                raise CheckError(f"{module_name} {port_bit}: net {net} has {len(entries)} drivers "
                                 f"after {len(flops)} flip-flops")
            instance, pin = entries[0]
            if instance is None:
                net = pin
            elif instance.cell in self.modules:
                inner_input, inner_flops, inner_inverted = self.trace(instance.cell, pin)
                inner = self.modules[instance.cell]
                base = inner_input.split("[")[0]
                nets = dict(zip(pin_bits(inner, base, len(instance.pins.get(base, []))),
                                instance.pins.get(base, [])))
                if inner_input not in nets:
                    raise CheckError(f"{instance.name}: {inner_input} is not connected")
                flops += [f"{instance.name}/{flop}" for flop in inner_flops]
                inverted ^= inner_inverted
                net = nets[inner_input]
            elif SCAN_FLOP.match(instance.cell) and pin in ("Q", "Q_N"):
                flops.append(instance.name)
                inverted ^= pin == "Q_N"
                net = self.single(instance, "SCD")
            elif BUFFER.match(instance.cell) and pin == "X":
                net = self.single(instance, "A")
            elif INVERTER.match(instance.cell) and pin == "Y":
                inverted = not inverted
                net = self.single(instance, "A")
            else:
                raise CheckError(f"{module_name} {port_bit}: path meets {instance.cell} "
                                 f"{instance.name} pin {pin} after {len(flops)} flip-flops")
        self.cache[key] = (net, flops, inverted)
        return self.cache[key]

    def storage_count(self, module_name):
        """Flip-flops and latches of a module, with those of its partitions."""
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                count += self.storage_count(instance.cell)
            elif STORAGE.match(instance.cell):
                count += 1
        return count


def listed_chains(path):
    """Chain number, clock and length of each row of scan_chains.txt."""
    chains = {}
    for number, line in enumerate(require_file(path, "chain list").read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path} line {number} is not a chain row: {line}")
        chain = int(fields[0])
        if chain in chains:
            raise CheckError(f"{path} lists chain {chain} twice")
        names = [name.replace("\\", "") for name in fields[3:5]]
        chains[chain] = (fields[1], int(fields[2]), *names)
    return chains


# ============================================================================
# Simulation
# ============================================================================

def simulate(log, args, simulator, work, sources, chain_count, cycles):
    """Input and output sequence of each chain, one character a cycle."""
    work = work / simulator
    work.mkdir(exist_ok=True)
    trace = work / "scan_trace.txt"
    trace.unlink(missing_ok=True)
    defines = ["-DVVP_TOP"] if args.level == "top" else []
    bench = ROOT / "tb" / "scan_shift_tb.sv"
    plusargs = [f"+cycles={cycles}", f"+trace={trace}"]
    if simulator == "verilator":
        # Verilator has no X. Undriven nets and flip-flop contents start
        # random, so an unknown value reaches the check as a mismatch.
        run(log, ["verilator", "--binary", "--timing", "-j", THREADS, "-O1",
                  "--x-assign", "unique", "--x-initial", "unique",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                  "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
                  "-Mdir", work / "obj", *defines, *sources, bench],
            cwd=work, timeout=args.timeout, output=work / "build.log")
        run(log, [work / "obj" / "Vscan_shift_tb", "+verilator+rand+reset+2", "+verilator+seed+7",
                  *plusargs], cwd=work, timeout=args.timeout, output=work / "simulation.log")
    else:
        image = work / "scan_shift.vvp"
        run(log, ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *defines,
                  *sources, bench], cwd=work, timeout=args.timeout, output=work / "build.log")
        run(log, ["vvp", "-n", image, *plusargs], cwd=work, timeout=args.timeout,
            output=work / "simulation.log")

    rows = []
    for number, line in enumerate(require_file(trace, "scan trace").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != chain_count or len(fields[2]) != chain_count:
            raise CheckError(f"scan trace line {number} cannot be read: {line}")
        rows.append((fields[1], fields[2]))
    if len(rows) != cycles:
        raise CheckError(f"scan trace holds {len(rows)} cycles of {cycles}")
    inputs = ["".join(row[0][chain_count - 1 - c] for row in rows) for c in range(chain_count)]
    outputs = ["".join(row[1][chain_count - 1 - c] for row in rows) for c in range(chain_count)]
    if len(set(inputs)) != chain_count:
        raise CheckError("two chains were given the same pattern")
    return inputs, outputs


def delays(sequence_in, sequence_out):
    """Delays at which the output repeats the input over the compare window."""
    found = []
    for delay in range(0, len(sequence_in) - COMPARE_CYCLES + 1):
        if sequence_out[delay:] == sequence_in[:len(sequence_in) - delay]:
            found.append(delay)
    return found


def shifted_length(chain, listed, inputs, outputs):
    """Simulated length of a chain and what is wrong with it."""
    found = delays(inputs[chain], outputs[chain])
    problems = []
    window_start = found[0] if found else (listed or 0)
    unknown = sum(1 for bit in outputs[chain][window_start:] if bit not in "01")
    if unknown:
        problems.append(f"{unknown} unknown output bits")
    if len(found) != 1:
        problems.append("no delay matches" if not found else f"{len(found)} delays match")
        others = [c for c in range(len(inputs)) if c != chain and delays(inputs[c], outputs[chain])]
        if others:
            problems.append(f"output repeats chain {others[0]}")
        return None, problems
    if not 1 <= found[0] <= MAX_LENGTH:
        problems.append(f"simulated length {found[0]} outside 1 to {MAX_LENGTH}")
    elif found[0] != listed:
        problems.append(f"simulated length {found[0]} differs from the list")
    return found[0], problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level, .v or .odb")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--lane-netlist", help="lane netlist linked into the top, .v or .odb")
    parser.add_argument("--lane-chains", help="scan_chains.txt of the lane, for the top")
    parser.add_argument("--simulator", nargs="+", choices=["verilator", "icarus"],
                        default=["verilator"])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--label", default=None)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    label = args.label or f"scan-sim-{args.level}"
    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    log = Log(work / "scan_sim.log")
    try:
        errors, summary = check(log, args, work)
    except CheckError as error:
        log.say(f"FAIL {label}: {error}")
        return 1
    for error in errors:
        log.say(f"error: {error}")
    if errors:
        log.say(f"FAIL {label}: {len(errors)} errors, {summary}")
        return 1
    log.say(f"PASS {label}: {summary}")
    return 0


def check(log, args, work):
    chain_count = LANE_CHAINS if args.level == "lane" else TOP_CHAINS + LANES * LANE_CHAINS
    if args.level == "top" and not (args.lane_netlist and args.lane_chains):
        raise CheckError("the top needs --lane-netlist and --lane-chains")

    # Netlists and listed chains
    log.say(f"netlist     {describe_file(require_file(args.netlist, 'netlist'))}")
    log.say(f"chain list  {describe_file(require_file(args.chains, 'chain list'))}")
    netlists = [netlist_from(log, args.netlist, work, args.level)]
    expected = listed_chains(args.chains)
    if args.level == "top":
        log.say(f"lane        {describe_file(require_file(args.lane_netlist, 'lane netlist'))}")
        log.say(f"lane chains {describe_file(require_file(args.lane_chains, 'lane chain list'))}")
        netlists.append(netlist_from(log, args.lane_netlist, work, "lane"))
        for chain, row in listed_chains(args.lane_chains).items():
            if chain >= LANE_CHAINS:
                raise CheckError(f"lane chain list has chain {chain}")
            for k in range(LANES):
                first, last = (f"u_lane{k}/{name}" for name in row[2:])
                expected[TOP_CHAINS + LANE_CHAINS * k + chain] = (row[0], row[1], first, last)
    if "icarus" in args.simulator:
        require_icarus(log)
    models = cell_models(log, work) + macro_stubs(log, work)
    check_models(netlists, models)

    errors = []
    for chain in sorted(expected):
        if chain >= chain_count:
            errors.append(f"chain list has chain {chain}, the level has {chain_count}")

    # Chains in the netlist
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(Path(path).read_text()))
    top_name = "vvp" if args.level == "top" else "vvp_lane"
    if top_name not in modules:
        raise CheckError(f"netlist has no module {top_name}")
    if args.level == "top":
        if "vvp_lane" not in modules:
            raise CheckError("lane netlist has no module vvp_lane")
        lanes = sorted(i.name for i in modules["vvp"].instances if i.cell == "vvp_lane")
        if lanes != [f"u_lane{k}" for k in range(LANES)]:
            raise CheckError(f"top netlist holds the partitions {', '.join(lanes) or 'none'}")
    ports = modules[top_name].bits("scan_out") if "scan_out" in modules[top_name].ports else []
    if len(ports) != chain_count:
        errors.append(f"netlist has {len(ports)} scan outputs, the level has {chain_count} chains")
    directions = {}
    for path in models:
        directions.update(port_directions(Path(path).read_text()))
    tracer = ChainTracer(modules, directions)
    stitched = {}
    on_chains = set()
    for chain in range(chain_count):
        try:
            source, flops, inverted = tracer.trace(top_name, f"scan_out[{chain}]")
        except CheckError as error:
            errors.append(f"chain {chain}: {error}")
            continue
        if source != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: scan_out[{chain}] comes from {source}")
        if inverted:
            errors.append(f"chain {chain}: inverts between scan_in and scan_out")
        if chain in expected and flops:
            names = [name.replace("\\", "") for name in (flops[-1], flops[0])]
            if names != list(expected[chain][2:]):
                errors.append(f"chain {chain}: ends on {names[0]} and {names[1]} in the netlist")
        repeated = on_chains.intersection(flops)
        if repeated:
            errors.append(f"chain {chain}: {len(repeated)} flip-flops also on another chain")
        on_chains.update(flops)
        stitched[chain] = len(flops)
    storage = tracer.storage_count(top_name)
    if storage != len(on_chains):
        errors.append(f"netlist holds {storage} flip-flops and latches, {len(on_chains)} are on the chains")

    # Shift in each simulator, side by side. The run is long enough to
    # measure the longest chain up to the limit, over the compare window.
    longest = max([row[1] for row in expected.values()] + list(stitched.values()) + [1])
    cycles = min(longest, MAX_LENGTH) + COMPARE_CYCLES
    with ThreadPoolExecutor(max_workers=len(args.simulator)) as pool:
        runs = {simulator: pool.submit(simulate, log, args, simulator, work, models + netlists,
                                       chain_count, cycles)
                for simulator in args.simulator}
    results = {}
    for simulator, future in runs.items():
        inputs, outputs = future.result()
        results[simulator] = [shifted_length(chain, expected.get(chain, (None, None))[1], inputs, outputs)
                              for chain in range(chain_count)]

    # Lengths
    log.say("")
    log.say(f"{'chain':>5}  {'clock':<10}  {'listed':>6}  {'netlist':>7}  "
            + "".join(f"{simulator:>9}  " for simulator in args.simulator) + "result")
    lengths = []
    for chain in range(chain_count):
        clock, listed = expected.get(chain, ("-", None))[:2]
        netlist_length = stitched.get(chain)
        problems = []
        if listed is None:
            problems.append("not in the chain list")
        elif not 1 <= listed <= MAX_LENGTH:
            problems.append(f"listed length {listed} outside 1 to {MAX_LENGTH}")
        if netlist_length is None:
            problems.append("not traced in the netlist")
        elif netlist_length != listed:
            problems.append(f"netlist length {netlist_length} differs from the list")
        columns = ""
        for simulator in args.simulator:
            simulated, simulator_problems = results[simulator][chain]
            problems += [f"{simulator}: {problem}" for problem in simulator_problems]
            columns += f"{simulated if simulated is not None else '-':>9}  "
        if not problems:
            lengths.append(listed)
        log.say(f"{chain:>5}  {clock:<10}  {listed if listed is not None else '-':>6}  "
                f"{netlist_length if netlist_length is not None else '-':>7}  "
                f"{columns}{'; '.join(problems) or 'ok'}")
        errors += [f"chain {chain}: {problem}" for problem in problems]
    log.say("")

    summary = (f"{len(lengths)} of {chain_count} chains shifted at their listed lengths"
               + (f" ({min(lengths)} to {max(lengths)})" if lengths else "")
               + f", {len(on_chains)} of {storage} flip-flops on chains, {' and '.join(args.simulator)}"
               + f", {args.level} {Path(args.netlist).name}"
               + (f" with lane {Path(args.lane_netlist).name}" if args.level == "top" else ""))
    return errors, summary


if __name__ == "__main__":
    sys.exit(main())
