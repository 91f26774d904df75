# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![vcb as routed in run r10: SRAMs in grey with their pin edges in black, standard cells coloured by module, block pins on the die edges](runs/r10_layout.png)

## Release 1.1

Release 1.1 is the layout of run r10 (`runs/r10_release.rst`): one `make
signoff SIGNOFF_ARGS=--record` in a clean checkout, with the locked limits
beside it, which built the flow to GDS (commit bc6a8ac), ran the ECO stage on
the routed layout and judged it (commit c3d4ac4, which changed no input of
the flow to GDS). The sign-off reads SIGNOFF PASS (28 passed), and the
release bars (`signoff run signoff/vcb.toml --release`), run once on the
same layout, read SIGNOFF PASS (29 passed).
Setup meets timing by 17.4 ps and hold by 2.8 ps in both modes at SS, TT and
FF; the ECO stage split the one net that release 1.0 (run r08) left over the
slew limit (322 ps at FF), whose far loads now read 55 ps. The project's
own checks pass except the global-route congestion target, missed after
twelve attempts (runs r02 to r13), which stands in `signoff/pending`.

The Liberty views of release 1.1 were written again after its run, from the
same layout and extraction, by characterising the block's own flat timing
(`runs/views_characterised.rst`): an early and a late view at each of SS and
FF, with the block's derates and the clock pin's driver. `make check-views`
holds them within 1.4 ps of the flat timing at every port group, against a
tolerance of 5 ps; the views of run r10's own `make signoff` were up to
137.1 ps optimistic. The layout, the stream, the abstract and the SDC did not
change.

To rebuild the release from a clean checkout, with the locked limits in
place for `signoff lock`:

    make signoff SIGNOFF_ARGS=--record

`make signoff` builds the flow to GDS (`base`), runs the ECO stage on it
(`eco`, the judged layout), the sign-off, the project's own checks, the
hand-off views and their comparison; `build/views` then holds the GDS, LEF,
Liberty at SS and FF, netlist, SPEF and hand-off SDCs that
`doc/integration.rst` describes. `make signoff VARIANT=base` judges the
flow's route without the ECO.

## RTL freeze

The RTL is frozen as of run r05: `ENGINES` = 3, 46,301 cells at synthesis
(46,292 by the sign-off's count, 43,398 logic cells), outline 199.26 x 166.05
um (33,087 um2), which gives 45.6% utilization at placement and 48.2% with
the tree, repair and ECO buffers (run r10). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
locked limits hold the outline as a goal (die area 33,080 to 33,095 um2).

## Targets

Figures are from run r10 (`runs/r10_release.rst`) unless marked. Run r10
was built to GDS at commit bc6a8ac and given the ECO stage and the sign-off at
commit c3d4ac4, in one clean checkout; its RTL is that of
commit 0ecd66f, which is also the RTL of every bench figure here.

| target | limit | measured | state |
| --- | --- | --- | --- |
| core_clk setup, both modes, SS/TT/FF | no negative slack | +17.4 ps (func, SS) | met |
| hold, both modes, SS/TT/FF | no negative slack | +2.8 ps (shift, FF), +7.9 ps (func, SS) | met |
| clocks | port skew within 5% of the period; clock-pin slew at most 60 ps | port skew 34.5 ps (limit 44.4); slew 32.6 ps | met |
| electrical | Liberty's slew and capacitance | worst net slew 298 ps at SS, 290 ps at FF (limit 320); 322 ps at FF in run r08, before the ECO | met |
| cells at synthesis | about 50,000 | 46,301 | met |
| engines | 3 to 5 | 3 | met |
| cycles_per_row * engines | at most 160 | 53.3333 * 3 = 160.0 (bench `test=workload`) | met |
| latency, complete message to port | at most 84 cycles | at most 83 cycles port to port for the root and right children, asserted by the top bench and the tree unit bench | met in the bench |
| outline | width 1.2 x height, 46% utilization | 199.26 x 166.05 um (33,087 um2), 45.6% placed | met |
| SLVT share | at most 28% of cells | 21.6% of 53,816 cells (final layout) | met |
| global route | no overflow; at most 2% of gcells above 90% on M2 to M5 | no overflow; M2 9.31%, M3 5.45%, M4 1.01%, M5 0.60%; best trial (r11c) M2 6.44%, M3 4.64%, outside the utilization target; scan-mux layout (r13) M2 6.88%, M3 5.35%, not signed off | missed after twelve attempts, pending |
| scan | 16 chains within 5%, none ending on a synchronizer's first stage | 678 to 679 flip-flops, 0.15% apart; shift simulation of the final netlist passes | met |
| reset | no control output unknown after reset | passes on the synthesized netlist | met |
| static IR drop | at most 3% per rail | 1.14% (8.0 mV), fed at the assumed M8 crossings | met |
| power | on the workload at the signed-off period | 65.5 mW at TT, 47.4 mW of it the macros' stated power | measured |
| DRC, LVS | sign-off decks | 0 violations on 68 of 340 windows; LVS by tracing metal to pins | met as far as run |
| coverage | 90% of lines and branches | 99.55% and 99.37% | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| gate-level, equivalence, RTL match, crossings, structure | sign-off checks | pass; RTL match proves 34,008 of 34,024 points and rests 16 on random cycles (Status) | met |
| hand-off views | abstract, stream and SDC match the layout; Liberty matches flat timing within 5 ps | abstract and SDC match; Liberty within 1.4 ps at every port group, SS and FF, early and late (views of run r10, characterised) | met |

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
`runs/README.md`. The bench, coverage (in CI), mutants, the early sign-off of
the placed database and the project's floorplan, reset, scan, congestion,
threshold-voltage and views checks run in CI or in `make signoff`, each also
seen to fail on a spoiled input. The mutants keep one survivor in the
sign-off's draw, the pending memory's read-register enable stuck at 1, which
changes no output of the block; the tree_stage unit bench asserts the
memory's read rule at its wrapper's pins and fails on that mutation.

`make signoff` builds the flow's routed layout (the `base` variant), runs the
ECO stage (`flow/eco.tcl`) on it into the `eco` variant and judges that, then
runs the own checks, writes the hand-off views and compares them. The ECO
stage reads the routed extraction, splits by place the loads of each net
whose slew comes within 5% of the limit, giving each group away from the
driver a buffer of its own, repairs setup and hold only where they fail, and
reroutes what changed; a pin that the router finds without an access point
has its own net rerouted too. On the layout of r08 and r10 it split one net
and routed clean in one round (`runs/r09_eco.rst`).

The global-route target is missed. Its cause is counted in
`runs/r06_congestion.rst` and `runs/r11_scan_trials.rst`: four crowded M2
gcells in five lie over scan flops, whose own M2 shapes leave one to six
tracks for wires. The scan flop with the least M2 (`SDFHx4`) halved that and
took M2 to 7.06%, but placed at 48.5% utilization, outside the floorplan
target, and a flop with a scan mux of its own stayed within it but lost
12.6 ps of setup at global route; neither is in the flow. Run r12 took the
`SDFHx4` layout through the ECO stage and the sign-off, which failed hold by
13.8 ps at one scan input (`runs/r12_sdfhx4.rst`). Run r13 took the scan-mux layout
(M2 6.88%, M3 5.35%, within the utilization target) through four rounds of
the ECO stage: the third round's sign-off failed setup by 6.2 ps with 27
checks passed, and the fourth's failed it by 14.1 ps, both
at one register whose early clock edge comes from a long wire that also
breaks the clock-pin slew limit (`runs/r13_release.rst`). Release 1.2 was
not made, and the flow on main stays that of release 1.1. M3 follows the
buses that the floorplan makes vertical while M5 stays near 1%.

Not checked: DRC outside the 68 sampled windows, antenna rules (the kit has
none), the SRAMs' insides (black boxes taken as their LEF pins), and the
shift mode's crossings (that mode only shifts and was not searched).

Not fully checked: the sign-off's comparison of the synthesized netlist with
the RTL proves 34,008 of its 34,024 compare points and rests the other 16
(tile-buffer data bits 31 and 63 of each bank, which the write data holds at
0) on 64 random runs of 20,000 cycles, so the table's "pass" for it is not a
full proof. The Liberty views cover the functional mode only; the shift mode
is handed over in its SDC alone.
