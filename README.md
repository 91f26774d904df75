# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![vcb as routed in run r16 (release 1.3): SRAMs in grey with their pin edges in black, standard cells coloured by module, block pins on the die edges](runs/r16_layout.png)

## Release 1.3

Release 1.3 is the layout of run r16 (`runs/r16_release.rst`). Its RTL
(commit 9101fc1) differs from release 1.2's in one change after the freeze:
the control registers' status bits and count, and the snapshot crossing's
held copy, clear from the core reset registered once on `core_clk`. Before
it, a core reset that met a snapshot capture could give the ring a status
word or count that the core never held; now a snapshot captured as
`core_rst_n` falls is the status from before the reset, whole, or the cleared
one (Interface of vcb, Resets). The reset skew unit bench shows the old
registers giving mixed snapshots and the new ones none.

Run r16 built it in a fresh clone of main with an empty build folder:
synthesis and placement at 9101fc1, the clock tree and route at b9b4732, the
two functional ECO passes at db1544b and the shift pass at 99b45a5; no input
of the flow to GDS changed after b9b4732 except RTL comments that keep their
lines. The sign-off after the two functional passes read SIGNOFF FAIL on one
hold miss at a scan input in the shift mode (-0.97 ps at SS), which those
passes do not time; the shift pass gave the two scan inputs that it found
short three `BUFx2` cells at their scan muxes. Its `make signoff
SIGNOFF_ARGS=--record` then read SIGNOFF PASS (28 passed), and the release
bars (`signoff run signoff/vcb.toml --release`), run once on the same layout,
read SIGNOFF PASS (29 passed). Setup meets timing
by 6.0 ps and hold by 7.6 ps in both modes at SS, TT and FF.
**The block is not signed off**, because the project's global-route target is
missed: 6.76% of M2 gcells and 5.65% of M3 gcells stand above 90% usage,
against 2%, so the project's own congestion check fails. That item, missed
after twelve attempts (runs r02 to r13), stands in `signoff/pending`.
SIGNOFF PASS is the sign-off command's verdict only.

The hand-off views of release 1.3 were written from its layout and the
sign-off's extraction, one OpenROAD session for each corner: an early and a
late Liberty view at each of SS and FF, characterised from the block's own
flat timing with the block's derates and the clock pin's driver. In run r16's
`make signoff` the characterisation first stopped, because the driver's slew
at one data input (62.4 ps at SS, 28.4 ps at FF) lay outside the input slews
that `scripts/liberty_view.tcl` characterised (6 to 50 ps and 3 to 25 ps);
with 8 to 64 ps and 4 to 32 ps (commit e7c19a9, `runs/r16_release.rst`)
`make -j4 views` and `make -j4 -k check-views check-views-fails` passed on
the same layout: the Liberty views lie within 2.5 ps of the flat timing at
every port group (`dig_tready` hold at SS the largest), against a tolerance
of 5 ps, the abstract and the hand-off SDCs match the layout and the
sign-off's port checks, and each spoiled copy fails. `scan_in` reaches no
timing check in the functional mode behind its scan mux, so it is a pin
without arcs in the views; the comparison accepts that only where flat
timing has no path either. The integration notes' figures are still
release 1.2's (run r14).

Release 1.2 (run r14, `runs/r14_release.rst`, commit c07e6a6, the RTL of
0ecd66f, setup +3.1 ps, hold +0.85 ps) and release 1.1 (run r10,
`runs/r10_release.rst`, `SDFHx1`, commit c3d4ac4) are rebuilt from their
commits. Both read SIGNOFF PASS and missed the same global-route target, so
neither is signed off.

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
reason from a report, a review or a failing test, named in its commit. One
such change has been made, the registered core reset of commit 9101fc1 (a
review of the reset paths); main's RTL gives 46,300 cells at synthesis (46,291
by the sign-off's count, 43,394 logic cells), 47.6% at placement and 49.7%
with the buffers (run r16). The
locked limits hold the outline as a goal (die area 33,080 to 33,095 um2).

## Targets

Figures are those of release 1.3, from run r16 (`runs/r16_release.rst`),
unless marked; release 1.2's are in `runs/r14_release.rst`.

| target | limit | measured | state |
| --- | --- | --- | --- |
| core_clk setup, both modes, SS/TT/FF | no negative slack | +6.0 ps (func, SS) | met |
| hold, both modes, SS/TT/FF | no negative slack | +7.6 ps (shift, FF), +8.3 ps (func, FF), +20.2 ps (shift, SS, after the shift pass's buffers), +32.8 ps (func, SS) | met |
| clocks | port skew within 5% of the period; clock-pin slew at most 60 ps | port skew 38.5 ps (limit 44.4); slew 30.4 ps | met |
| electrical | Liberty's slew and capacitance | worst net slew 300.6 ps at SS, 297.5 ps at FF (limit 320) | met |
| cells at synthesis | about 50,000 | 46,300 | met |
| engines | 3 to 5 | 3 | met |
| cycles_per_row * engines | at most 160 | 53.3333 * 3 = 160.0 (bench `test=workload`) | met |
| latency, complete message to port | at most 84 cycles | at most 83 cycles port to port for the root and right children, asserted by the top bench and the tree unit bench | met in the bench |
| outline | width 1.2 x height, 46% utilization | 199.26 x 166.05 um (33,087 um2), 47.6% placed | met |
| SLVT share | at most 28% of cells | 18.4% of 62,819 cells (final layout) | met |
| global route | no overflow; at most 2% of gcells above 90% on M2 to M5 | no overflow; M2 6.76%, M3 5.65%, M4 0.77%, M5 0.83%; release 1.2 (r14) M2 6.88%, M3 5.35%; release 1.1 (r10) M2 9.31%, M3 5.45%; best trial (r11c) M2 6.44%, M3 4.64%, outside the utilization target | missed after twelve attempts, pending |
| scan | 16 chains within 5%, none ending on a synchronizer's first stage | 678 to 679 flip-flops, 0.15% apart; shift simulation of the final netlist passes | met |
| reset | no control output unknown after reset | passes on the synthesized netlist | met |
| static IR drop | at most 3% per rail | 1.15% (8.1 mV), fed at the assumed M8 crossings | met |
| power | on the workload at the signed-off period | 66.4 mW at TT, 47.4 mW of it the macros' stated power | measured |
| DRC, LVS | sign-off decks | 0 violations on 68 of 340 windows; LVS by tracing metal to pins | met as far as run |
| coverage | 90% of lines and branches | 99.55% and 99.37% | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| gate-level, equivalence, RTL match, crossings, structure | sign-off checks | pass; RTL match proves 34,014 of 34,030 points and rests 16 on random cycles (Status) | met |
| hand-off views | abstract, stream and SDC match the layout; Liberty matches flat timing within 5 ps | abstract and SDC match; Liberty within 2.5 ps at every port group, SS and FF, early and late (views of run r16, characterised with the input slews widened after the first attempt stopped) | met |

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
release 1.1 (run r10), covered the shift mode too for releases 1.2 and 1.3 (runs r14 and r16):
no crossing unlisted and no register clocked outside the SDC's clocks.

Not fully checked: the sign-off's comparison of the synthesized netlist with
the RTL proves 34,014 of its 34,030 compare points (run r16) and rests the other 16
(tile-buffer data bits 31 and 63 of each bank, which the write data holds at
0) on 64 random runs of 20,000 cycles, so the table's "pass" for it is not a
full proof. The Liberty views cover the functional mode only; the shift mode
is handed over in its SDC alone.
