# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![vcb as routed in run r17 (release 1.4): SRAMs in grey with their pin edges in black, standard cells coloured by module, block pins on the die edges](runs/r17_layout.png)

## Release 1.4

Release 1.4 is the layout of run r17 (`runs/r17_release.rst`). Its RTL
(commit 5d4f9d0) differs from release 1.3's in one change: the status
registers see the root's transfer as `out_valid & dig_tready`, without the
reset gating of `dig_tvalid`. Before it, the asynchronously rising core
reset reached busy and done through two gate paths, and a root at the port
in the cycle in which `core_rst_n` fell could be counted by one of them and
not the other; a snapshot captured at the second edge then showed the mixed
word. Now such a root counts as sent in both (Interface of vcb, Resets). The
reset skew unit bench shows the old `root_taken` giving mixed snapshots and
the new one none.

Run r17 built it in a fresh clone of main with an empty build folder:
synthesis to detailed route at 5d4f9d0 and the ECO stage at 55d1fd0, whose
changes to the flow are in the ECO stage alone. Its `make signoff
SIGNOFF_ARGS=--record` read SIGNOFF PASS (28 passed), and the release bars
(`signoff run signoff/vcb.toml --release`), run once on the same layout,
read SIGNOFF PASS (29 passed). Setup meets
timing by 0.83 ps, at the digest port's output clock gate from
`dig_tready`, and hold by 5.56 ps, in both modes at SS, TT and FF. The ECO
stage's SDC-order fix (commit e72e856) came after the run and did not run
in it; to rebuild release 1.4 exactly, run its flow at 55d1fd0.
**The block is not signed off**, because the project's global-route target is
missed: 6.88% of M2 gcells and 5.37% of M3 gcells stand above 90% usage,
against 2%, so the project's own congestion check
fails. That item, missed after twelve attempts (runs r02 to r13), stands in
`signoff/pending`. SIGNOFF PASS is the sign-off command's verdict only.

The hand-off views of release 1.4 were written from its layout and the
sign-off's extraction in the same `make signoff`, one OpenROAD session for
each corner: an early and a late Liberty view at each of SS and FF,
characterised from the block's own flat timing with the block's derates and
the clock pin's driver. `make -j4 -k check-views check-views-fails` passed:
the Liberty views lie within 2.1 ps of the flat timing at every port group
(`dig_tready` hold at SS the largest), against a tolerance of 5 ps, the
abstract and the hand-off SDCs match the layout and the sign-off's port
checks, and each spoiled copy fails. `scan_in` reaches no timing check in the
functional mode behind its scan mux, so it is a pin without arcs in the
views; the comparison accepts that only where flat timing has no path
either. The late SS view gives `dig_tready` -0.2 ps of setup with the
hand-off SDC, where flat timing gives +0.8 ps, so a top timed with the views
reads a miss there. The integration notes' figures are release 1.4's (run
r17).

Release 1.3 (run r16, `runs/r16_release.rst`, commit 99b45a5, the RTL of
9101fc1, setup +6.0 ps, hold +7.6 ps), release 1.2 (run r14,
`runs/r14_release.rst`, commit c07e6a6, the RTL of 0ecd66f, setup +3.1 ps,
hold +0.85 ps) and release 1.1 (run r10, `runs/r10_release.rst`, `SDFHx1`,
commit c3d4ac4) are rebuilt from their commits. All three read SIGNOFF PASS
and missed the same global-route target, so none is signed off.

To rebuild a layout from a clean checkout, with the locked limits in place
for `signoff lock`:

    make signoff SIGNOFF_ARGS=--record

`make signoff` builds the flow to GDS (`base`), runs the ECO stage on it
three times (`eco1` and `eco2` in the functional mode, then `eco`, the judged
layout, in the shift pass), the sign-off, the project's own checks, the
hand-off views and their comparison; `build/views` then holds the GDS, LEF,
Liberty at SS and FF, netlist, SPEF and hand-off SDCs that
`doc/integration.rst` describes. `make signoff VARIANT=base` judges the
flow's route without the ECO.

## RTL freeze

The RTL is frozen as of run r05: `ENGINES` = 3, 46,301 cells at synthesis
(46,292 by the sign-off's count, 43,398 logic cells), outline 199.26 x 166.05
um (33,087 um2), which gives 45.6% utilization at placement and 48.2% with
the tree, repair and ECO buffers with `SDFHx1` (run r10), and 47.6% and 49.7%
with the scan muxes of release 1.2 (run r14). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
such changes have been made, both from a review of the reset paths: the
registered core reset of commit 9101fc1, and the root's transfer seen by the
status registers without the reset gating of `dig_tvalid` (commit 5d4f9d0).
Main's RTL gives 46,302 cells at synthesis (46,293 by the sign-off's count,
43,395 logic cells), 47.6% at placement and 49.5% with the buffers (run r17). The
locked limits hold the outline as a goal (die area 33,080 to 33,095 um2).

## Targets

Figures are those of release 1.4, from run r17 (`runs/r17_release.rst`; RTL
of commit 5d4f9d0, flow and sign-off at 55d1fd0), unless marked; release
1.3's are in `runs/r16_release.rst`. The state column says which targets are
met and which stay open.

| target | limit | measured | state |
| --- | --- | --- | --- |
| core_clk setup, both modes, SS/TT/FF | no negative slack | +0.83 ps (func, SS) | met |
| hold, both modes, SS/TT/FF | no negative slack | +5.56 ps (func, FF), +7.4 ps (shift, FF), +22.3 ps (func, SS), +25.6 ps (shift, SS, after the shift pass's buffers) | met |
| clocks | port skew within 5% of the period; clock-pin slew at most 60 ps | port skew 31.7 ps (limit 44.4); slew 42.3 ps | met |
| electrical | Liberty's slew and capacitance | worst net slew 293.6 ps at SS, 288.5 ps at FF (limit 320) | met |
| cells at synthesis | about 50,000 | 46,302 | met |
| engines | 3 to 5 | 3 | met |
| cycles_per_row * engines | at most 160 | 53.3333 * 3 = 160.0 (bench `test=workload`) | met |
| latency, complete message to port | at most 84 cycles | at most 83 cycles port to port for the root and right children, asserted by the top bench and the tree unit bench | met in the bench |
| outline | width 1.2 x height, 46% utilization | 199.26 x 166.05 um (33,087 um2), 47.6% placed | met |
| SLVT share | at most 28% of cells | 18.7% of 61,629 cells (final layout) | met |
| global route | no overflow; at most 2% of gcells above 90% on M2 to M5 | no overflow; M2 6.88%, M3 5.37%, M4 0.84%, M5 0.93%; release 1.3 (r16) M2 6.76%, M3 5.65%; release 1.2 (r14) M2 6.88%, M3 5.35%; release 1.1 (r10) M2 9.31%, M3 5.45%; best trial (r11c) M2 6.44%, M3 4.64%, outside the utilization target | missed after twelve attempts, pending |
| scan | 16 chains within 5%, none ending on a synchronizer's first stage | 678 to 679 flip-flops, 0.15% apart; shift simulation of the final netlist passes | met |
| reset | no control output unknown after reset | passes on the synthesized netlist | met |
| static IR drop | at most 3% per rail | 1.16% (8.1 mV), fed at the assumed M8 crossings | met |
| power | on the workload at the signed-off period | 66.2 mW at TT, 47.4 mW of it the macros' stated power | measured |
| DRC, LVS | sign-off decks | 0 violations on 68 of 340 windows; LVS by tracing metal to pins | met as far as run |
| coverage | 90% of lines and branches | 99.55% and 99.37% | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| gate-level, equivalence, RTL match, crossings, structure | sign-off checks | pass; RTL match proves 34,014 of 34,030 points and rests 16 on random cycles (Status) | met |
| hand-off views | abstract, stream and SDC match the layout; Liberty matches flat timing within 5 ps | abstract and SDC match; Liberty within 2.1 ps at every port group, SS and FF, early and late (views of run r17) | met |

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
ECO stage (`flow/eco.tcl`) on it three times, into `eco1`, `eco2` and the
`eco` variant, and judges that, then runs the own checks, writes the hand-off views
and compares them. Each pass of the stage reads the routed extraction of the
layout it starts from, splits by place the loads of each net whose slew comes
within 5% of the limit (each new buffer at most 10 um from the driver), buffers a register clock pin whose slew is over 60 ps,
sizes up the slowest buffer or inverter on the worst path of each setup miss,
gives a setup miss at the end of a long wire from a gate a `BUFx12f` at that gate,
gives each hold miss buffers at its own pin, and reroutes what changed; a pin
that the router finds without an access point has its own net rerouted too.
The second pass exists because the nets a pass adds carry no parasitics
until they are routed: on run r13's layout the first pass's clock buffer cost
14.1 ps of setup that only the second pass, reading its extraction, could
see and mend (`runs/r14_release.rst`). On the layout of r08 and r10 the stage
split one net and routed clean in one round (`runs/r09_eco.rst`). The two
functional passes hold `scan_en` at 0, where no scan input is timed, so run
r16's sign-off failed on a shift-mode hold miss at `scan_in[14]` that they
had not seen. The third pass times the scan paths with `scan_en` and
`test_mode` free, as the flow does (OpenROAD's timer passes no edge through a
clock gate whose test enable is held at 1), and gives each scan input that
misses hold `BUFx2` cells at its scan mux, off the functional path (run r16:
three cells at two scan inputs, after which the sign-off passed). A pass
that changes nothing leaves the route as it is.

The global-route target is missed, so no layout of the block is signed off.
Its cause is counted in
`runs/r06_congestion.rst` and `runs/r11_scan_trials.rst`: four crowded M2
gcells in five lay over scan flops, whose own M2 shapes leave one to six
tracks for wires. The scan flop with the least M2 (`SDFHx4`) halved that and
took M2 to 7.06%, but placed at 48.5% utilization, outside the floorplan
target, and its sign-off failed hold by 13.8 ps at one scan input (run r12,
`runs/r12_sdfhx4.rst`). A flop with a scan mux of its own stays within the
target (47.6%) and takes M2 to 6.88% and M3 to 5.35%; run r13 took it through
four rounds of the ECO stage without a pass, and run r14's second pass took
it to SIGNOFF PASS as release 1.2. On M2, 9.3% of the gcells over flops and muxes and
5.0% of the others stay crowded (trial b's count in run r11), so what is left
is spread over the core, and M3 follows the buses that the floorplan makes
vertical while M5 stays near 1%.

Not checked: DRC outside the 68 sampled windows, antenna rules (the kit has
none), and the SRAMs' insides (black boxes taken as their LEF pins). The
sign-off's crossing search, which covered the functional mode only for
release 1.1 (run r10), covered the shift mode too for releases 1.2 to 1.4 (runs r14, r16 and r17):
no crossing unlisted and no register clocked outside the SDC's clocks.

Not fully checked: the sign-off's comparison of the synthesized netlist with
the RTL proves 34,014 of its 34,030 compare points (runs r16 and r17) and rests the other 16
(tile-buffer data bits 31 and 63 of each bank, which the write data holds at
0) on 64 random runs of 20,000 cycles, so the table's "pass" for it is not a
full proof. The Liberty views cover the functional mode only; the shift mode
is handed over in its SDC alone.
