#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_check.py: structure and shift test of the eight scan chains
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

TOP = "leerfish_spl"
CHAIN_CLOCKS = ["clk"] * 7 + ["axi_aclk"]
THREADS = 4

# Compared bits once a chain is full
WINDOW = 128

# The kit's flop models switch Q in zero time. Behind a clock tree of zero
# delay cells a capturing flop then sees its neighbour's new value and the
# chain loses bits, so the run uses a copy whose flops drive Q 0.1 ns after
# the edge.
Q_DELAY = "0.1"

# Shifting needs only the cells ahead of the scan, enable, clock and reset
# pins. The functional logic behind D and the clock-gate enables would take
# most of the run time, so those pins are tied to X: a flop or gate that
# does not select its scan input then passes X and breaks its chain. Flops
# of other chains that the reset or clock logic reaches lose their scan
# input as well.
CUT_PINS = {"D", "GATE"}
FOREIGN_PINS = {"D", "GATE", "SCD"}

REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

class Structure:
    def __init__(self, design, directions):
        self.design = design
        self.loads, self.drivers = gates.connectivity(design, directions)
        self.outputs = {}
        self.inputs = {}
        for name, direction in design.ports.items():
            for bit in design.bits(name):
                if direction == "output":
                    self.outputs[design.resolve(bit)] = bit
                elif direction == "input":
                    self.inputs[design.resolve(bit)] = bit

    def net(self, instance, pin):
        bits = self.design.instances[instance][1].get(pin, [])
        return self.design.resolve(bits[0]) if len(bits) == 1 else None

    def output_pin(self, instance):
        pins = self.design.instances[instance][1]
        outputs = [pin for pin in pins if (instance, pin) in self.drivers.get(self.net(instance, pin), [])]
        return outputs[0] if len(outputs) == 1 else None

    def scan_loads(self, net, seen):
        # Scan data loads of a net, through buffers and inverters, whose
        # polarity only the shift run judges
        found = []
        if net in self.outputs:
            found.append(("port", self.outputs[net]))
        for instance, pin in self.loads.get(net, []):
            cell = self.design.instances[instance][0]
            if SCAN_FLOPS.match(cell) and pin == "SCD":
                found.append(("flop", instance))
            elif REPEATERS.match(cell) and instance not in seen:
                seen.add(instance)
                output = self.output_pin(instance)
                if output:
                    found.extend(self.scan_loads(self.net(instance, output), seen))
        return found

    def clock_root(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(256):
            if net in self.inputs:
                return self.inputs[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            cell = self.design.instances[driver][0]
            if CLOCK_GATES.match(cell) and pin == "GCLK":
                net = self.net(driver, "CLK")
            elif REPEATERS.match(cell):
                net = self.net(driver, "A")
            else:
                return None
        return None


def trace_chains(structure, failures):
    design = structure.design
    chains = []
    on_chain = set()
    for index, wanted in enumerate(CHAIN_CLOCKS):
        chain = []
        net = design.resolve("scan_in[%d]" % index)
        ended = False
        while True:
            found = structure.scan_loads(net, set())
            flops = [name for kind, name in found if kind == "flop"]
            ports = [name for kind, name in found if kind == "port"]
            if len(flops) > 1:
                failures.append("chain %d forks after %d flops" % (index, len(chain)))
                break
            if flops:
                flop = flops[0]
                if flop in on_chain:
                    failures.append("chain %d meets flop %s a second time" % (index, flop))
                    break
                chain.append(flop)
                on_chain.add(flop)
                net = structure.net(flop, "Q")
                continue
            # The last flop can be a port register whose Q also drives its
            # functional output
            ended = "scan_out[%d]" % index in ports
            break
        if not ended:
            failures.append("chain %d is broken: it does not reach scan_out[%d] after %d flops" % (
                index, index, len(chain)))
        clocks = sorted({str(structure.clock_root(flop)) for flop in chain})
        if chain and clocks != [wanted]:
            failures.append("chain %d is clocked by %s, not %s alone" % (index, ", ".join(clocks), wanted))
        chains.append({"index": index, "flops": chain, "clock": wanted})

    flops = [name for name, (cell, _) in design.instances.items() if SCAN_FLOPS.match(cell)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        failures.append("scan flops on no chain: %d, first %s" % (len(missing), missing[0]))
    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        if max(lengths) - min(lengths) > 1:
            failures.append("chains on %s range from %d to %d flops" % (clock, min(lengths), max(lengths)))
    return chains, len(flops)


def shift_netlist(structure, chain):
    # One chain's flops and every cell ahead of their kept pins
    design = structure.design
    members = set(chain["flops"])
    keep = {}
    pending = [design.resolve("scan_out[%d]" % chain["index"])]

    def add(name):
        cell, pins = design.instances[name]
        cut = set()
        if SCAN_FLOPS.match(cell) or CLOCK_GATES.match(cell):
            cut = CUT_PINS if name in members else FOREIGN_PINS
        keep[name] = (cell, {pin: ["1'bx"] if pin in cut else bits for pin, bits in pins.items()})
        for pin, bits in pins.items():
            if pin not in cut:
                pending.extend(design.resolve(bit) for bit in bits)

    for flop in chain["flops"]:
        add(flop)
    while pending:
        for driver, _ in structure.drivers.get(pending.pop(), []):
            if driver not in keep:
                add(driver)

    reduced = gates.Netlist()
    reduced.module = design.module
    reduced.ports = dict(design.ports)
    reduced.widths = dict(design.widths)
    reduced.aliases = dict(design.aliases)
    reduced.instances = keep
    return reduced


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def delayed_models(work):
    # Run-time copy of the kit's cell models with a clock-to-Q delay
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    with open(os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    changed = 0
    for position, module in enumerate(modules):
        if re.match(r"module sg13g2_s?df", module):
            module, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(%s) (\1, " % Q_DELAY, module)
            changed += count
            modules[position] = module
    if changed == 0:
        raise gates.NetlistError("no flop output found in the kit's cell models")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write("".join(modules))
    return [path,
            os.path.join(library, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(library, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
            os.path.join(library, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
    return result.returncode, lines


def write_pattern(path, cycles):
    streams = []
    for index in range(len(CHAIN_CLOCKS)):
        generator = random.Random(1000 + index)
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[cycle]) for stream in reversed(streams)) + "\n")
    return streams


def shift_chain(structure, chain, models, pattern, work):
    index = chain["index"]
    cycles = len(chain["flops"]) + WINDOW
    netlist_path = os.path.join(work, "chain%d.v" % index)
    gates.write_netlist(shift_netlist(structure, chain), netlist_path)

    here = os.path.dirname(os.path.abspath(__file__))
    image = os.path.join(work, "chain%d.vvp" % index)
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "scan_tb", "-o", image,
               os.path.join(here, "scan_tb.sv"), netlist_path] + models
    status, lines = run(command, os.path.join(work, "chain%d_compile.log" % index))
    if status != 0:
        raise gates.NetlistError("iverilog failed on chain %d:\n  %s" % (index, "\n  ".join(lines[-10:])))

    result = os.path.join(work, "chain%d_result.txt" % index)
    if os.path.exists(result):
        os.remove(result)
    command = ["vvp", "-n", image, "+pattern=" + pattern, "+result=" + result, "+cycles=%d" % cycles]
    status, lines = run(command, os.path.join(work, "chain%d_shift.log" % index))
    if status != 0 or not any(line.startswith("SCAN TB DONE") for line in lines):
        raise gates.NetlistError("shift of chain %d did not finish:\n  %s" % (index, "\n  ".join(lines[-10:])))
    with open(result) as handle:
        samples = [line.strip() for line in handle]
    if len(samples) != cycles or any(len(sample) != len(CHAIN_CLOCKS) for sample in samples):
        raise gates.NetlistError("chain %d result has %d lines for %d cycles" % (index, len(samples), cycles))
    return [sample[len(CHAIN_CLOCKS) - 1 - index] for sample in samples]


def judge_shift(chain, stream, seen, failures):
    index = chain["index"]
    length = len(chain["flops"])
    cycles = len(seen)
    sent = [str(bit) for bit in stream]
    inverted = [str(1 - bit) for bit in stream]

    def matches(lag, expected):
        return all(seen[cycle] == expected[cycle - lag] for cycle in range(lag, cycles))

    if matches(length, sent):
        print("chain %d  %-9s %5d flops  %d bits out as sent" % (index, chain["clock"], length, cycles - length))
        return
    lags = [lag for lag in range(cycles - WINDOW // 2) if matches(lag, sent)]
    if matches(length, inverted):
        failures.append("chain %d inverts: scan_out[%d] is the complement of scan_in[%d] %d cycles earlier" % (
            index, index, index, length))
    elif lags:
        failures.append("chain %d is %s: it shifts through %d flops, the netlist has %d" % (
            index, "short" if lags[0] < length else "long", lags[0], length))
    else:
        wrong = sum(1 for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length])
        unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
        failures.append("chain %d is broken: %d of %d bits wrong, %d of them unknown" % (
            index, wrong, cycles - length, unknown))
    print("chain %d  %-9s %5d flops  FAILED" % (index, chain["clock"], length))


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------

def break_chains(design, chains):
    # Chain 1 skips a flop, chain 2 passes an inverter, chain 5 loses a scan enable
    skipped = chains[1]["flops"]
    dropped, after = skipped[len(skipped) // 2], skipped[len(skipped) // 2 + 1]
    design.instances[after][1]["SCD"] = list(design.instances[dropped][1]["SCD"])
    design.instances[dropped][1]["SCD"] = ["1'b0"]

    inverted = chains[2]["flops"]
    source, target = inverted[len(inverted) // 3], inverted[len(inverted) // 3 + 1]
    design.instances["self_test_inverter"] = ("sg13g2_inv_1", {
        "A": list(design.instances[source][1]["Q"]), "Y": ["self_test_inverted"]})
    design.instances[target][1]["SCD"] = ["self_test_inverted"]

    disabled = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    design.instances[disabled][1]["SCE"] = ["1'b0"]
    return ["scan flops on no chain: 1,", "chain 2 inverts", "chain 5 is broken"]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def check(netlist_path, work, fault):
    failures = []
    started = time.time()
    directions = gates.read_directions(gates.kit_lef_paths())
    design = gates.read_netlist(netlist_path, TOP)
    expected = []
    if fault:
        chains, _ = trace_chains(Structure(design, directions), [])
        expected = break_chains(design, chains)
        print("self-test: three chains broken in a copy of %s" % netlist_path)
        netlist_path += " (broken copy)"

    structure = Structure(design, directions)
    chains, flops = trace_chains(structure, failures)
    print("netlist %s: %d scan flops, chains of %s flops" % (
        netlist_path, flops, ", ".join(str(len(chain["flops"])) for chain in chains)))
    if not all(chain["flops"] for chain in chains):
        failures.append("shift not run: a chain has no flop")
        return failures, expected

    models = delayed_models(work)
    pattern = os.path.join(work, "pattern.txt")
    streams = write_pattern(pattern, max(len(chain["flops"]) for chain in chains) + WINDOW)
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        runs = [pool.submit(shift_chain, structure, chain, models, pattern, work) for chain in chains]
        outputs = [job.result() for job in runs]
    print("shift at 40 ns with scan_en and scan_mode high, one run a chain, %.0f s" % (time.time() - started))
    for chain, seen in zip(chains, outputs):
        judge_shift(chain, streams[chain["index"]], seen, failures)
    return failures, expected


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v",
                        help="a netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--self-test", action="store_true",
                        help="break three chains of a copy and pass only if each is caught")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print("FAIL netlist %s does not exist" % args.netlist)
        return 1
    os.makedirs(args.work, exist_ok=True)
    try:
        path = args.netlist
        if path.endswith(".odb"):
            name = os.path.splitext(os.path.basename(path))[0] + ".v"
            path = gates.export_database(path, os.path.join(args.work, name), "write_verilog")
        failures, expected = check(path, args.work, args.self_test)
    except (gates.NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print("FAIL scan check could not run: %s" % error)
        return 1

    for failure in failures:
        print("FAIL " + failure)
    if args.self_test:
        missed = [text for text in expected if not any(failure.startswith(text) for failure in failures)]
        for text in missed:
            print("SELF-TEST missed: %s" % text)
        print("scan self-test %s" % ("FAILED" if missed else "passed, every broken chain caught"))
        return 1 if missed else 0
    print("scan check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
