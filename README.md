# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![routed vcb, run r05](runs/r05_signoff.png)

The block is not signed off. Run r05 took a clean checkout through the whole
flow to GDS and ran every sign-off check in both modes at SS, TT and FF
(`runs/r05_signoff.rst`): 24 checks pass, among them DRC (on a sample of 68
of 340 windows), LVS, IR drop, power, gate-level runs, equivalence, RTL
match, crossings and coverage, and setup meets timing by 23.4 ps. Three
checks fail: hold on one or two scan-input endpoints (-9.5 ps at SS), the
clock-pin slew of six registers (137 ps against 60 ps at TT), and the slew
of one 108-pin net (327 ps against 320 ps at FF). The global-route
congestion target is missed after three attempts. The ECO stage that was to
mend the hold and net-slew misses stops in detailed routing. Every miss stands
in `signoff/pending`, so the sign-off reads SIGNOFF OPEN.

## RTL freeze

The RTL is frozen as of run r05: `ENGINES` = 3, 46,301 cells at synthesis
(46,292 by the sign-off's count, 43,398 logic cells), outline 199.26 x 166.05
um (33,087 um2), which gives 45.6% utilization at placement and 47.5% with
the tree and repair buffers. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets

Figures are from run r05 (`runs/r05_signoff.rst`) unless marked. Run r05 was
placed from commit caca283, given its clock tree and routes from commit
2a3bc5b and judged at commit 5f5868c; its RTL is that of commit 0ecd66f, which
is also the RTL of every bench figure here.

| target | limit | measured | state |
| --- | --- | --- | --- |
| core_clk setup, both modes, SS/TT/FF | no negative slack | +23.4 ps (func, SS) | met |
| hold, both modes, SS/TT/FF | no negative slack | -9.5 ps (SS), -3.3 ps (TT), -1.5 ps (FF); 1 or 2 scan-input endpoints | missed, pending |
| clocks | port skew within 5% of the period; clock-pin slew at most 60 ps | port skew 29.8 ps (limit 44.4); slew 137 ps on 6 of 10,856 pins | slew missed, pending |
| electrical | Liberty's slew and capacitance | 7 pins at SS, 25 at FF over 320 ps (worst 327 ps), one net | missed, pending |
| cells at synthesis | about 50,000 | 46,301 | met |
| engines | 3 to 5 | 3 | met |
| cycles_per_row * engines | at most 160 | 53.3333 * 3 = 160.0 (bench `test=workload`) | met |
| latency, complete message to port | at most 84 cycles | at most 83 cycles port to port for the root and right children, asserted by the top bench and the tree unit bench | met in the bench |
| outline | width 1.2 x height, 46% utilization | 199.26 x 166.05 um, 45.6% placed | met |
| SLVT share | at most 28% of cells | 22.8% of 50,814 cells (final layout) | met |
| global route | no overflow; at most 2% of gcells above 90% on M2 to M5 | no overflow; M2 9.40%, M3 5.27%, M4 0.91%, M5 0.75% | missed after three attempts, pending |
| scan | 16 chains within 5%, none ending on a synchronizer's first stage | 678 to 679 flip-flops, 0.15% apart; shift simulation of the final netlist passes | met |
| reset | no control output unknown after reset | passes on the synthesized netlist | met |
| static IR drop | at most 3% per rail | 1.14% (8.0 mV), fed at the assumed M8 crossings | met |
| power | on the workload at the signed-off period | 65.3 mW at TT, 47.4 mW of it the macros' stated power | measured |
| DRC, LVS | sign-off decks | 0 violations on 68 of 340 windows; LVS by tracing metal to pins | met as far as run |
| coverage | 90% of lines and branches | 99.55% and 99.37% | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| gate-level, equivalence, RTL match, crossings, structure | sign-off checks | pass | met |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/` | the top-level testbench, SRAM models and models of the kit cells the RTL instantiates |
| `model/` | the Python reference model and the generator of the bench vectors |
| `tests/` | model tests, unit benches under `tests/unit`, vectors in `tests/cases` |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks: floorplan, constraints, threshold-voltage share, scan, reset, congestion |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the runs table and a record of each deciding run |

## Tools

The project needs the tools of the chip machine: OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, Python 3 and the
`signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

## Test command

    bash .ci/run

It runs `make ci`: the model tests, the unit benches, `signoff run
signoff/vcb.toml --only lock,design,bench`, the coverage check, the mutants, and the flow through
global placement with the floorplan and constraint checks and `signoff run
--early` on the placed database. `make signoff` builds the block to GDS and
runs the whole sign-off.

## Status

Open items stand in `signoff/pending` with their figures, and the runs in
`runs/README.md`. The bench, coverage (in CI), mutants (with one survivor in
the pending memory's read-register enable, which only reloads the register
in idle cycles after its data has been used), the early sign-off of the
placed database and the project's floorplan, reset, scan, congestion and
threshold-voltage checks run in CI or in `make signoff`, each also seen to
fail on a spoiled input.

`make signoff` builds the flow's routed layout (the `base` variant) and
judges it. `make eco` runs the timing ECO (`flow/eco.tcl`) on that layout
into the `eco` variant, and `make signoff VARIANT=eco` would judge it; in
run r05 the ECO's detailed route stopped with DRT-1231 on an SE pin in
engine 1 in every round, so no ECO layout exists yet. The next step is a
clock buffer of their own for the lone late port registers at the tree step
(see `runs/r05_signoff.rst`), which should clear the clock-pin slew and the
hold misses without an ECO.

Not checked: DRC outside the 68 sampled windows, antenna rules (the kit has
none), the SRAMs' insides (black boxes taken as their LEF pins), and the
shift mode's crossings (that mode only shifts and was not searched).
