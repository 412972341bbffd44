#!/usr/bin/env python3
# ============================================================================
# xcheck.py  Cycle cross-check of the RTL against the reference model
# ============================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import gen_stimulus
import ptm_model as ptm

# ============================================================================
# Harness timing
# ============================================================================

# Must match the clock constants of the harness
CORE_FIRST_EDGE_PS = 470
CORE_PERIOD_PS     = 940
REG_PERIOD_PS      = 10000

# Bridge latencies tried, as clk_reg cycles then clk_core edges after the
# raise of reg_req, most likely first
LATENCY_CANDIDATES = [(reg_cycles, core_edges)
                      for reg_cycles in (1, 0, 2)
                      for core_edges in (3, 2, 4, 1, 5, 0, 6)]

FIELDS = ("therm0", "bin0", "phase0", "therm1", "bin1", "phase1")

SIM_SOURCES = ["sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_L.v"]
HARNESS = "tests/harness/ptm_xcheck_tb.sv"


class CheckError(Exception):
    pass


def first_core_edge_after(time_ps):
    return (time_ps - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS + 1


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle
                if line.split("//")[0].strip()]


# ============================================================================
# Build and run
# ============================================================================

def rtl_sources():
    rtl = os.path.join(ROOT, "rtl")
    if not os.path.isdir(rtl):
        raise CheckError("rtl/ is missing")
    names = sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))
    if "ptm_pkg.sv" not in names or "loach_ptm.sv" not in names:
        raise CheckError("rtl/ptm_pkg.sv or rtl/loach_ptm.sv is missing")
    names.remove("ptm_pkg.sv")
    sources = ["rtl/ptm_pkg.sv"] + [f"rtl/{name}" for name in names]
    sources += SIM_SOURCES + [HARNESS]
    for source in sources:
        if not os.path.isfile(os.path.join(ROOT, source)):
            raise CheckError(f"{source} is missing")
    return sources


def build(build_dir):
    object_dir = os.path.join(build_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ptm_xcheck_tb",
               "-Mdir", object_dir, "-o", "ptm_xcheck_tb"] + rtl_sources()
    log = os.path.join(build_dir, "verilator.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode:
        raise CheckError(f"verilator failed, see {log}")
    return os.path.join(object_dir, "ptm_xcheck_tb")


def simulate(binary, prefix, cycles, build_dir):
    changes = prefix + ".changes.hex"
    accesses = prefix + ".access.hex"
    command = [binary,
               f"+changes={changes}",
               f"+change_count={len(data_lines(changes))}",
               f"+accesses={accesses}",
               f"+access_count={len(data_lines(accesses))}",
               f"+cycles={cycles}"]
    log = os.path.join(build_dir, os.path.basename(prefix) + ".sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode:
        raise CheckError(f"simulation exited with {result.returncode}, see {log}")
    return log


def parse_log(log, cycles, access_count):
    outputs = []
    accesses = []
    done = False
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "O" and len(fields) == 14:
                if int(fields[1]) != len(outputs):
                    raise CheckError(f"{log}:{number}: cycle {fields[1]} out of order")
                outputs.append(tuple(int(value, 16) for value in fields[2:]))
            elif fields[0] == "A" and len(fields) == 5:
                if int(fields[1]) != len(accesses):
                    raise CheckError(f"{log}:{number}: access {fields[1]} out of order")
                accesses.append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
            elif fields[0] == "D" and len(fields) == 3:
                done = True
            elif line.startswith("- "):
                continue
            else:
                raise CheckError(f"{log}:{number}: unexpected line: {line.strip()}")
    if not done:
        raise CheckError(f"{log}: the simulation did not reach its last cycle")
    if len(outputs) != cycles:
        raise CheckError(f"{log}: {len(outputs)} cycles dumped, {cycles} expected")
    if len(accesses) != access_count:
        raise CheckError(f"{log}: {len(accesses)} of {access_count} accesses completed")
    return outputs, accesses


# ============================================================================
# Model run
# ============================================================================

def load_stimulus(prefix):
    change_words = ptm.read_hex_lines(prefix + ".changes.hex")
    cycles = (change_words[-1] >> 136) + 1
    expanded = list(ptm.expand_changes(change_words, cycles))
    controls = [control for control, _samples in expanded]
    samples = [chains for _control, chains in expanded]
    accesses = [ptm.unpack_access(word)[1]
                for word in ptm.read_hex_lines(prefix + ".access.hex")]
    return cycles, controls, samples, accesses


def schedule(accesses, logged, reg_cycles, core_edges):
    # Bridge registers never reach the core, so they get no edge.
    performed = {}
    for index, (access, (raise_ps, ack_ps, _data)) in enumerate(zip(accesses, logged)):
        if access.address < ptm.CHAIN_BASE:
            continue
        edge = first_core_edge_after(raise_ps + reg_cycles * REG_PERIOD_PS) + core_edges
        if edge > first_core_edge_after(ack_ps) or edge in performed:
            return None
        performed[edge] = (index, access)
    return performed


def run_model(controls, samples, performed, iterations):
    model = ptm.LoachPtm(iterations)
    reset_edges = ptm.core_reset_edges(controls)
    outputs = []
    sources = []
    reads = {}
    for cycle, control in enumerate(controls):
        entry = performed.get(cycle)
        access = entry[1] if entry else None
        if access is not None and reset_edges[cycle]:
            return None
        result = model.step(ptm.CoreInputs(
            reset=reset_edges[cycle],
            frame=int(bool(control & ptm.CONTROL_FRAME)),
            valid=(int(bool(control & ptm.CONTROL_VALID0)),
                   int(bool(control & ptm.CONTROL_VALID1))),
            samples=samples[cycle],
            access=access))
        outputs.append(result.chains[0].words() + result.chains[1].words())
        sources.append(tuple(chain.output_edge for chain in model.chains))
        if entry:
            reads[entry[0]] = result.read_data
    return outputs, sources, reads


def expected_read(index, access, reads):
    if access.write:
        return 0
    if access.address < ptm.CHAIN_BASE:
        return ptm.BRIDGE_ID if access.address == 0 else 0
    return reads[index]


def compare(rtl_outputs, logged, accesses, model_run):
    model_outputs, sources, reads = model_run
    cycle_mismatches = []
    for cycle, (rtl, model) in enumerate(zip(rtl_outputs, model_outputs)):
        if rtl != model:
            cycle_mismatches.append(cycle)
    read_mismatches = []
    for index, access in enumerate(accesses):
        expected = expected_read(index, access, reads)
        if expected is not None and expected != logged[index][2]:
            read_mismatches.append((index, expected))
    return cycle_mismatches, read_mismatches


# ============================================================================
# Report
# ============================================================================

def describe_mismatches(rtl_outputs, model_run, cycle_mismatches, limit):
    model_outputs, sources, _reads = model_run
    lines = []
    for cycle in cycle_mismatches[:limit]:
        rtl, model = rtl_outputs[cycle], model_outputs[cycle]
        for position, (rtl_value, model_value) in enumerate(zip(rtl, model)):
            if rtl_value != model_value:
                chain, field = divmod(position, len(FIELDS))
                lines.append(f"  edge {cycle} ch{chain} {FIELDS[field]}: "
                             f"rtl {rtl_value:x} model {model_value:x} "
                             f"(pair captured at edge {sources[cycle][chain]})")
    return lines


def write_schedule(prefix, build_dir, performed):
    # The fitted schedule lets the model's own command line repeat the run.
    path = os.path.join(build_dir, os.path.basename(prefix) + ".performed.hex")
    with open(path, "w") as handle:
        for edge in sorted(performed):
            handle.write(f"{ptm.pack_access(edge, performed[edge][1]):020x}\n")


def check_case(prefix, binary, build_dir, iterations, limit):
    cycles, controls, samples, accesses = load_stimulus(prefix)
    log = simulate(binary, prefix, cycles, build_dir)
    rtl_outputs, logged = parse_log(log, cycles, len(accesses))

    best = None
    for reg_cycles, core_edges in LATENCY_CANDIDATES:
        performed = schedule(accesses, logged, reg_cycles, core_edges)
        if performed is None:
            continue
        model_run = run_model(controls, samples, performed, iterations)
        if model_run is None:
            continue
        cycle_mismatches, read_mismatches = compare(rtl_outputs, logged,
                                                    accesses, model_run)
        score = len(cycle_mismatches) + len(read_mismatches)
        if best is None or score < best[0]:
            best = (score, reg_cycles, core_edges, model_run,
                    cycle_mismatches, read_mismatches)
        if score == 0:
            break
    if best is None:
        raise CheckError("no bridge latency places every access at a core edge")

    score, reg_cycles, core_edges, model_run, cycle_mismatches, read_mismatches = best
    write_schedule(prefix, build_dir, schedule(accesses, logged, reg_cycles,
                                               core_edges))
    busy = sum(1 for words in rtl_outputs
               if any(words[position] for position in (0, 1, 3, 4, 6, 7, 9, 10)))
    valid_pairs = sum(bin(control & 3).count("1") for control in controls)
    reads = sum(1 for access in accesses if not access.write)
    print(f"{os.path.basename(prefix)}: {cycles} edges, {valid_pairs} valid pairs "
          f"offered, {busy} edges with amplitude lines high, {len(accesses)} "
          f"accesses ({reads} reads)")
    print(f"  bridge latency fitted: {reg_cycles} clk_reg cycles + "
          f"{core_edges} clk_core edges after reg_req")
    print(f"  output mismatches: {len(cycle_mismatches)} edges, "
          f"read data mismatches: {len(read_mismatches)}")
    for line in describe_mismatches(rtl_outputs, model_run, cycle_mismatches, limit):
        print(line)
    for index, expected in read_mismatches[:limit]:
        access = accesses[index]
        print(f"  access {index} read 0x{access.address:03x}: "
              f"rtl {logged[index][2]:08x} model {expected:08x}")
    return score == 0


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Run the RTL in Verilator and compare it with the model.")
    parser.add_argument("--seed", type=int, action="append",
                        help="generate and check a random stimulus (repeatable)")
    parser.add_argument("--traffic", type=int, default=3000)
    parser.add_argument("--case", action="append", default=[],
                        help="stimulus prefix to check, without .changes.hex")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "model"))
    parser.add_argument("--iterations", type=int, default=ptm.CORDIC_ITERATIONS)
    parser.add_argument("--limit", type=int, default=20,
                        help="mismatching edges to print")
    options = parser.parse_args(arguments)

    os.makedirs(options.build_dir, exist_ok=True)
    prefixes = list(options.case)
    seeds = options.seed or ([] if prefixes else [1])
    for seed in seeds:
        prefix = os.path.join(options.build_dir, f"xcheck_seed{seed}")
        gen_stimulus.build(seed, options.traffic).write(
            prefix, f"Generated by tests/cases/gen_stimulus.py --seed {seed}"
                    f" --traffic {options.traffic}")
        prefixes.append(prefix)

    try:
        binary = build(options.build_dir)
        results = [check_case(prefix, binary, options.build_dir,
                              options.iterations, options.limit)
                   for prefix in prefixes]
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError,
            ptm.UnwrittenEntry) as error:
        print(f"XCHECK FAIL: {error}")
        return 1

    if all(results):
        print("XCHECK PASS")
        return 0
    print("XCHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
