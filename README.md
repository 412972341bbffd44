# Loach-PTM

Loach-PTM is the transmit modulator of a 2x2 Wi-Fi 7 and handset transceiver.
Each of its two chains takes two I/Q samples per 1.0625 GHz cycle, converts
them to amplitude and phase in pipelined vectoring CORDICs, corrects both with
interpolated AM-AM and AM-PM tables held in eight 256x64 SRAMs, aligns
amplitude against phase, noise-shapes amplitude to 10 bits and drives 36
amplitude lines and a 12-bit phase word per sample. It is one flat ASAP7 block
with an outline notched at its northeast quarter.

![Routed block](runs/img/loach_ptm_routed.png)

## Targets and results

The table lists the specification's targets against the figures of run 12
of the run table (`runs/README.rst`): one `make signoff THREADS=8
SIGNOFF_CORES=8` from an empty build folder on commit a6d1ca9, which built
every stage from synthesis to GDS, ran the sign-off command and then
`make checks`. Timing, power and drop are the sign-off command's own
figures. Paths and power that touch the SRAMs rest on their typical-only
model and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput per chain | 2,125 MS/s | 2,125.4 MS/s, both chains | bench `workload` |
| Latency, amplitude and phase | at most 24 cycles, equal | 19 and 19 on both chains | bench `workload` |
| Setup at SS, 941 ps, 30 ps uncertainty, 5% OCV | slack >= 0 | +5.3 ps in the functional mode, +679.0 ps in shift | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.0 ps at SS, +6.8 ps at TT, +4.5 ps at FF | sign-off `slack` |
| Port budgets | fe_ 330 ps, dac_ 375 ps, pm_ 470 ps, reg_ 4.0 ns | met; port registers within 24.8 ps of their clock's mean (sign-off limit 47 ps, own limit 30 ps) | sign-off `sdc`, `clocks`; `make checks` |
| SLVT share | at most 28% of cells | 8.04% (4,750 of 59,047 cells) | `make check-slvt` |
| Starting utilization | 51.5% of the free area | 49.53% at the scan stage: missed, open in `signoff/pending` | floorplan check |
| Utilization after the B0 strip | 56% | 53.84% on this netlist with the frozen 20-row band; B0 not built | floorplan check |
| Static IR drop | within 2% per rail | 1.61% on VDD, 1.29% on VSS, at 76.5 mW (estimate) | sign-off `ir` |
| Size | about 50,000 cells | 56,137 synthesized cells, 59,047 placed | sign-off `size`, `placement` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the sign-off command, and every own check passes, but the block is not signed off: the starting utilization is open in `signoff/pending` | `make signoff` |

Power is 76.5 mW on the workload at TT. Of it, 12.6 mW is the
standard cells' (clock tree 2.9, sequential 3.9, combinational
5.8), and 63.9 mW the macros'. The macro figure is the SRAMs' own
Liberty power on the workload, 23.9 mW for eight (2.86 mW internal and
0.13 mW leakage each, from `power/instances.tsv` of the sign-off run), plus the 5 mW for each SRAM that the specification sets for IR and the
locked limits add to every instance (`power.macro_mw`), 40.0 mW in all.

## Status

The block is not signed off. Run 12 passed every sign-off check and every own
check, and the floorplan check reports one open item: the netlist of the RTL
with the read-data fix fills 49.53% of the frozen free area, against a starting utilization of 51.5% within 0.5
points, and that miss stands in `signoff/pending` (record
`runs/2026-12-20_synthesis_fix.rst`). The RTL was frozen at commit 3a18787
and changed once after the freeze, at commit cbff81a, for design review R16.
The outline stays at 208.332 x 129.600 um with its 104.166 x 64.800 um notch
and the 20-row (5.40 um) B0 band. What is closed and open is listed below.

| Item | State |
|---|---|
| Specification, interface, design review (R1 to R16) | written; R1 and R16 closed |
| Reference model and RTL cross-check | 0 mismatches |
| RTL | frozen at 3a18787, changed after the freeze at cbff81a for R16 (plan, section 22) |
| Testbench, eleven runs | all pass, on Verilator seeds 1 to 30 too |
| Coverage, mutants | 373 of 373 lines, 155 of 155 branches; mutants 28 of 30 and 19 of 20, survivors listed below |
| Gate simulation | 22 of 22 on the synthesized and the final netlist of run 12 |
| Layout to GDS, hand-off views | run 12, from an empty build folder; `make views` on run 12 passes its read-back check at SS, TT and FF |
| Sign-off | SIGNOFF PASS in run 12 (28 checks passed, 6 not applicable) |
| Own checks | SLVT share, port-register clocks and SRAM clock slew, scan shift and four-state reset pass; floorplan check open on the utilization |
| Starting utilization | open: 49.53% against 51.5% (see above) |
| SRAM clock lead (R1) | chain 0 55.4 to 57.0 ps, chain 1 60.8 to 66.1 ps at FF against about 60 ps, SRAM input hold at least +29.7 ps at FF in sign-off (estimate); closed |
| SRAM clock pin slew | 42.2 ps at most at TT, against the 60 ps of register clock pins |
| Hold buffers | 880 at the clock tree stage with the chains in clock leaf order, against 2,087 in placement order |
| B0 refit | not started |

### Surviving mutants

The sign-off command's mutants check draws 30 mutants over all modules and
20 in control logic. Three survive, and no test can kill them, because none
changes an output under the interface's rules.

| Mutant | Change | Why no output changes |
|---|---|---|
| 10 | the reset of `history_valid` in `ptm_align` lost | A core reset must hold `rst_core_n` low for at least eight `clk_core` cycles. The valid bits that feed the four-deep history are reset at the first reset edge, and the open clock gate flushes the history within five edges, so every legal reset leaves the history empty either way. |
| 11 | the staging clock gate of chain 1 clocked on the inverted clock | The staging register then takes its word at the falling edge in the middle of the decode cycle instead of the rising edge at its end. The word changes only at rising edges and is read only by a later high-half write, so the same word is stored. The change is one of timing, which a zero-delay simulation cannot see. |
| 102 | the enable of chain 0's back-end clock gate stuck at 1 | The gate only saves power. A chain stops after its drain, when every back-end register holds a value that further clocking does not change (valids and residues 0, amplitudes 0, phase ranks loading only on valid), and the bench compares every output at every edge. |

The mutant that left the first stage of the core reset synchronizer without
its reset, a survivor of run 10's draw, is now killed by `core_reset_short`,
which checks the `clk_core` edge at which an access held through a core reset
takes effect.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the cross-check of the RTL against the model, the
four-state reset simulation and the test of the view check, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the
RTL, the flow through global placement with the floorplan check, and
`signoff run --early` on the placed database. The main targets are listed
below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/loach_ptm/synth.v` |
| `make place` | placed database, `build/loach_ptm/detail_place.odb` |
| `make gds` | every stage to `final.odb`, `final.gds`, `final.v`, `final.spef`, `final.sdc` and the abstract LEF |
| `make views` | Liberty views at SS, TT and FF and the other hand-off views in `build/loach_ptm/views` |
| `make signoff` | every sign-off check on the routed block, then `make checks` |
| `make checks` | SLVT share, port-register clocks with the SRAM clock lead and slew, and scan shift on the final views |
| `make test-checks` | the tests of those checks, each on a bad input |
| `make flow-ci` | flow through global placement and the floorplan check |
| `make test` | model tests, cross-check, reset simulation, view-check test |
| `make ci` | everything CI runs |

`build/` holds every product. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes.

## Tools

The project needs these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (ASAP7 platform) | synthesis flow, floorplan to routing, Liberty views; OpenSTA (`sta`) reads the views back |
| Yosys with the slang front end | synthesis |
| Verilator 5 | testbench and cross-check |
| Icarus Verilog | four-state reset simulation, scan shift simulation |
| KLayout | layout picture and GDS, with the database's wire rectangles drawn in again |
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
