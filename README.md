# Loach-PTM

Loach-PTM is the transmit modulator of a 2x2 Wi-Fi 7 and handset transceiver.
Each of its two chains takes two I/Q samples per 1.0625 GHz cycle, converts
them to amplitude and phase in pipelined vectoring CORDICs, corrects both with
interpolated AM-AM and AM-PM tables held in eight 256x64 SRAMs, aligns
amplitude against phase, noise-shapes amplitude to 10 bits and drives 36
amplitude lines and a 12-bit phase word per sample. It is one flat ASAP7 block
with an outline notched at its northeast quarter.

![Placed block](runs/img/loach_ptm_placed.png)

## Targets and results

The table lists the specification's targets against the latest measured
figures. The layout figures come from runs 3 to 7 of the run table
(`runs/README.rst`), made on the RTL of commit 5cb260c with N = 12. The
testbench and sign-off figures come from `make ci` on that RTL. Layout
timing is from the flow's own stage reports with placement parasitics, not
from sign-off, and is marked as such.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput per chain | 2,125 MS/s | 2,125.4 MS/s, both chains | bench `workload` |
| Latency, amplitude and phase | at most 24 cycles, equal | 19 and 19 on both chains | bench `workload` |
| Setup at SS, 941 ps, 30 ps uncertainty, 5% OCV | slack >= 0 | +34.9 ps on the routed block (flow's own extraction); not signed off | run 7 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +1.5 ps on the routed block (flow's own extraction); not signed off | run 7 |
| Port budgets | fe_ 330 ps, dac_ 375 ps, pm_ 470 ps, reg_ 4.0 ns | in the SDC; `signoff --early` sdc, constrained and exceptions pass | CI |
| SLVT share | at most 28% of cells | 6.21% | run 5 |
| Starting utilization | 51.5% of the free area | 51.56% at the scan stage | run 3 |
| Utilization after the B0 strip | 56% | not run | - |
| Static IR drop | within 2% per rail | estimate only, worst 4.2% before the clock tree; not signed off | plan, section 15 |
| Size | about 50,000 cells | 59,019 synthesized cells | run 3 |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the full run has not been made | CI |

## Status

The block is not signed off. The specification, reference model, RTL,
testbench, constraints and the flow through placement are done, and the
placed timing meets the clock at the slow corner. The clock tree, Vt stage
and routing have run, and the router reports no violation. What is closed and
open is listed below.

| Item | State |
|---|---|
| Specification, interface, design review table | written |
| Reference model and RTL cross-check | 0 mismatches over seven stimuli |
| Testbench, nine runs | all pass on the RTL (3 s of simulation) |
| Mutants | 86.7% caught over all modules, 75% in control logic; survivors listed in the sign-off report |
| Four-state reset simulation | 8 of 8 runs pass on the RTL and the synthesized netlist |
| Flow through placement, floorplan check | pass; worst placed setup slack +16.5 ps |
| Clock tree, Vt stage | run, worst setup +36.4 ps and hold +10.0 ps with placement parasitics |
| Global and detailed routing | run, no overflow, 0 router violations, 2 slew violations left |
| ECO, final database and GDS | scripts written, not run to completion |
| Coverage, gate simulation, equivalence, crossings, layout and deck checks | not run |
| Scan shift simulation, SLVT share and port-skew scripts | not written |
| B0 refit | not started |
| RTL freeze | not declared |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the sign-off command's `lock`, `design`, `bench`
and `mutants` checks on the RTL, the four-state reset simulation, the flow
through global placement with the floorplan check, and `signoff run --early`
on the placed database. The main targets are listed below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/loach_ptm/synth.v` |
| `make place` | placed database, `build/loach_ptm/detail_place.odb` |
| `make flow-ci` | flow through global placement and the floorplan check |
| `make test` | model tests, cross-check of RTL against the model, reset simulation |
| `make ci` | everything CI runs |

`build/` holds every product. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes.

## Tools

The project needs these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (ASAP7 platform) | synthesis flow, floorplan to routing |
| Yosys with the slang front end | synthesis |
| Verilator 5 | testbench and cross-check |
| Icarus Verilog | four-state reset simulation |
| KLayout | layout picture and GDS |
| Python 3 with pytest | model and its tests |

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | models of the SRAM macro and the clock gate cell |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, cross-check harness, own checks and their cases |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
