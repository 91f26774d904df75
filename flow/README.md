# Implementation flow

The block is built with OpenROAD-flow-scripts on ASAP7 from `flow/config.mk`, with the project's own Tcl hooks for
the macro placement, pins, power grid, scan and clock tree. `flow/flow.mk` holds the make targets, and every result
lies under `build/flow` (`results/asap7/vcb/base` for the databases). Runs use 8 threads.

| target | stage | result |
| --- | --- | --- |
| `synth` | Yosys synthesis | `1_2_yosys.v`, `1_synth.odb` |
| `floorplan` | outline, scan swap, macros, taps, power grid | `2_floorplan.odb` |
| `place` | global placement, scan stitch, repair, legalization | `3_place.odb` |
| `cts` | clock tree and timing repair | `4_cts.odb` |
| `route` | global and detailed routing | `5_route.odb` |
| `final` | reports, final database and GDS | `6_final.odb`, `6_final.gds` |
| `ci-place` | synthesis to placement with the checks below | |

Each stage target starts from the database that the stage before saved. `ci-place` runs `check-constraints`,
`check-floorplan` and `check-floorplan-fails` on the placed database and then the early sign-off run.

## Synthesis

Synthesis maps at the slow corner (`CORNER = WC`) for the 888 ps clock. The stock adder map (FAx1, HAxp5) is left
out and Yosys's own ABC pass is skipped (`-noabc`), which leaves the Kogge-Stone carry network to the flow's
ABC run. Flip-flops and clock buffers take LVT, the first flavour in `ASAP7_USE_VT`, and logic uses LVT, RVT and
SLVT. `DFFHQx4` is barred on make's command line, since the platform overwrites `DONT_USE_CELLS` and that cell has
no scan twin. Synthesis keeps the module hierarchy (`SYNTH_HIERARCHICAL`, no minimum size), so that cells carry
their unit's name and the floorplan scripts can tell the SRAM halves apart.

Timing repair sees both corners (`CORNERS = slow fast`), with the SRAMs' typical views in both. Hold is repaired
with a 15 ps margin (`HOLD_SLACK_MARGIN`): hold inside the block reads a few picoseconds worse at the top level than
alone, and routing took up to 20 ps from the global-route estimate in run r05. Repair aims 20% inside Liberty's slew
and capacitance limits (`SLEW_MARGIN`, `CAP_MARGIN`).

## Constraints

`constraints/func.sdc` is the flow's SDC and sign-off's functional mode, and `constraints/shift.sdc` is the scan
shift mode. The flow sets `VCB_TEST_PORTS_FREE`, which leaves `scan_en` and `test_mode` without case analysis, so
that the shift paths get hold repair in the same session. Sign-off never sets it. In that session core_clk also
reaches the ring registers through the test clock mux, so the ring ports are cut from core_clk there. The SDC is
sourced again after the clock tree with `::clock_tree_built` set, which turns the port budgets into delays from the
mean register clock arrival (`at_mean_arrival`).

## Floorplan

The outline is 199.260 x 166.050 um with a 1.08 um margin to the core. It is sized so that cells, taps and macros
fill 46% of the core at global placement. `scripts/floorplan_size.tcl` (`floorplan-size`) derives it from the
synthesized netlist.

| quantity | area |
| --- | --- |
| standard cells at RTL freeze, with SDFH in place of every DFFHQN | 7,455 um2 |
| eight `fakeram_256x64` and one `fakeram7_64x256` | 7,174 um2 |
| taps and end caps (estimate) | 174 um2 |
| core at 46% | 32,303 um2 |

The die height is rounded up to whole rows (615 rows of 0.27 um) and the width is 1.2 times the height.

`flow/macros.tcl` finds the SRAMs by master and sorts the tile SRAMs into halves by instance name
(`VCB_HALF_A_MACROS`, `VCB_HALF_B_MACROS`). Positions are on the site grid in x and on the M4 track pitch in y, so
the macro pins sit on tracks.

| macros | place | orientation |
| --- | --- | --- |
| half A, four `fakeram_256x64` | north edge of the west half, flush with the west and north core edges | FN, N, FN, N |
| half B, four `fakeram_256x64` | south edge of the west half, flush with the west and south core edges | FN, N, FN, N |
| `fakeram7_64x256` | north-east corner, flush with the north and east core edges | N |

Each half is two mirrored pairs. The pin edges of a pair face a 10.8 um channel, and the two inner macros abut back
to back, so no sliver of rows is left between macros or between a macro and the core edge. A 5 um halo is cut out
of the rows on every macro side that faces the core. The pin channels keep their rows under a partial blockage of
45% during global placement, which keeps unrelated logic out. After global placement the registers that take
SRAM read data, or drive an input of one SRAM alone, are moved in line with their pins, and the blockages turn
soft so that legalization and the hold buffers of the clock-tree stage can fill the rows. The SRAM inputs need
about 50 ps of hold at every corner.

## Pins

`flow/pins.tcl` constrains the ports by name pattern, and no pin goes on the north edge.

| ports | edge | layer |
| --- | --- | --- |
| `lde_t*` | west, between the two tile halves | M4 |
| `dig_t*` | east, below the tree SRAM | M4 |
| `core_clk` | south, just east of the die centre | M5 |
| ring, `done`, scan, resets, `ring_clk`, `scan_en`, `test_mode` | south, east half | M5 |

`scan_in[i]` and `scan_out[i]` are placed next to each other.

## Power grid

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7 straps of 0.544 um at 10.8 um that are the
block's supply pins. Nothing is drawn on M8 or M9, which carry the chip grid. Each SRAM gets its own M5 straps
across its M4 supply rails. The M6 to M7 vias use a 0.078 um cut pitch, because the default arrays space the cuts
34 nm apart against 45 nm in the rule deck.

## Scan

`flow/scan_swap.tcl` runs after the floorplan. Every `DFFHQNx1` to `x3` keeps its cell and gets a scan mux of its
own in front of D, an `AO22x1` named after the flop (`<flop>_scan_mux`): A1 the functional data and A2 the complement
of `scan_en` (one `INVx2`, `scan_en_inverter`, whose net the flow buffers), B1 the scan input and B2 `scan_en`.
`DFFHQN` has no M2 pin and three M2 obstructions and the `AO22` has M1 pins only, where `SDFHx1`, the scan cell of
releases 1.0 and 1.1, blocks five of the row's M2 tracks over a third of its width or more (run r11, trial b).
`SDFHx4`, which blocks two, placed at 48.5% utilization, outside the floorplan target, and is not used (runs r11 and
r12). The reset synchronizers (`DFFASRHQNx1`) keep their cells and stay off the chains.
`flow/scan_stitch.tcl` runs after global placement and stitches 16 chains by location. The chains take strips of
equal count from west to east, each climbing one half of its strip and coming down the other, so both ends lie at
the south edge near the scan pins. Within each half the flops of one clock net are stitched in a row, because a link
between two branches of the tree sees their skew and needs hold buffers. `scan_in[i]` feeds the first mux's B1 and
`scan_out[i]` is driven from the last QN, each through a port buffer, in place of the RTL's tie-low. `DFFHQN` has QN
only, so every stage inverts. Both ends of a chain are core_clk flops, because the scan ports are timed on core_clk
and a ring register behind the test clock mux would turn the port path into a clock crossing. No chain ends on a
flop whose output feeds one flip-flop alone, which keeps chain ends off synchronizer first stages.

## Clock tree

The tree is built of BUFx12 with clock wires estimated on M5 (`flow/rc.tcl`), since the platform's estimate is far
above M5's resistance, and with levels balanced across the clock gates (`-balance_levels`). The SRAM clock pins are
detached before the tree is built (`flow/cts_pre.tcl`), so that the tree builder does not give them a macro tree of
their own. Afterwards (`flow/cts_post.tcl`) each SRAM is clocked from the tree net of most of its input registers,
which is the input of their clock gate where they are gated. The inputs then launch no earlier than the SRAM
captures, and hold repair has only the SRAM's own 50 ps to cover. Repair in the clock-tree stage is skipped and done
in `flow/cts_post.tcl` instead, after the SDC has been read again with the tree built.

## Checks

| check | holds |
| --- | --- |
| `scripts/check_constraints.tcl` | check_setup is clean in each mode, and a `get_*` that matches nothing stops it |
| `scripts/check_floorplan.tcl` | utilization 46% within 2 points, outline 1.2:1, macros N or FN on the grid inside the core without overlap, halos free of rows and cells, pin channels with rows and blockage, pin edges, routing and pin layers M1 to M7, supplies on every cell, grid connected with M7 pins, 16 chains traced from port to port, within 5% of each other, with core_clk flops at both ends and SE on `scan_en` |
| `check-floorplan-fails` | the floorplan check rejects a copy with one macro turned to FS and one LDE pin moved north |

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. The constraint
check gives each gate output a clock of its own there, since sign-off times those registers itself.

## ECO

`make eco` (`flow/eco.tcl`, run by the flow's `run` target so that the platform's settings load) runs the stage
three times: from the routed `base` database and its extraction into the `eco1` variant, then, after the flow's
final report has extracted `eco1`, from there into `eco2`, both in the functional mode, and from `eco2` into the
`eco` variant in the shift pass, which `make signoff` judges by default (`make eco-second` runs the last two passes,
`make eco-shift` the shift pass alone). The shift pass (`VCB_ECO_MODE=shift`) leaves `scan_en` and `test_mode`
free, as the flow's own sessions do, because OpenROAD's timer passes no edge through a clock gate whose test enable
is held at 1 and so leaves the registers behind the gates untimed in the shift mode's SDC; it changes nothing but
the hold of scan inputs, giving each scan-mux `B1` input that misses hold `BUFx2` cells by the rule below, and names
any other hold miss for the sign-off. In run r16 the two functional passes read hold +6.6 ps while the sign-off read
`scan_in[14]` 0.97 ps short in the shift mode at SS; a free session read the same path at -4.9 ps. The nets that a pass adds have no parasitics until it has routed them, so
only the second pass judges the first one's changes by their own extraction. Each pass splits by place
the loads of every net whose routed slew comes within 5% of Liberty's 320 ps (`VCB_ECO_SLEW_MARGIN`), into groups of
at most 36 (`VCB_ECO_MAX_LOADS`), each group away from the driver getting a buffer of the driver's size at its centre,
or at 10 um from the driver on the way to a group further off (in run r16 a buffer at the far load of a `DFFHQNx1`
97 um away left the flop driving the wire, 342.8 ps);
gives each port register whose clock arrives more than 4% of the period before the mean (`VCB_ECO_SKEW_SHARE`) one
`BUFx2` at its clock pin for each 15 ps it is short, since the sign-off holds port registers within 5%, and as many
`BUFx2` on each of that register's data inputs, so that the paths into it keep their hold and setup in every mode;
gives each register whose clock pin reads more than 60 ps of slew at the slow corner (`VCB_ECO_CLOCK_SLEW`) a
`BUFx12` halfway between its net's driver and the register (in run r13 this mended the slew but delayed the edge of
`lane_ab`, whose launch paths then missed setup by 14.1 ps); where setup misses, sizes up the buffer or inverter with
the slowest output edge on each failing endpoint's worst path, within its kind and threshold flavour, to the smallest
cell that leaves the endpoint 5 ps (`VCB_ECO_SETUP_TARGET`), in place of OpenROAD's setup repair, which stopped with
an error on a net that the first pass had rerouted (RSZ-0074, run r14); gives each endpoint that misses hold one `BUFx2` at its own pin for each 8 ps below 5 ps
(`VCB_ECO_HOLD_STEP`, `VCB_ECO_HOLD_TARGET`) where the pin keeps 30 ps of setup for each, in place of OpenROAD's hold
repair, which buffered a shared net (run r13); legalizes the new cells with all others locked;
reroutes the nets whose pins changed and the local nets of their neighbours; and, for a pin that the router reports
without an access point (DRT-1231), destroys the wires of that pin's net as well and routes again, up to four rounds.
The placement estimate that the flow's own repair judges by read the one net that it split in run r09 59% below its
routed slew (`runs/r09_eco.rst`). On release 1.1's route the port registers' earliest clock stands 12.8 ps before
the mean, against a bound of 35.5 ps, so that step adds nothing there (`scripts/port_clock_spread.tcl` on run r10's
routed database, run through the flow's `run` target). On run r12's route (SDFHx4) the step delayed six early port
registers and mended port skew (58.2 ps to 30.8), but the later edge at the first flop of scan chain 4 took the hold
of its scan input from `scan_in[4]` 14 ps below zero, which the stage's hold repair did not see: the new clock nets
carry no parasitics until they are routed, and a mode that holds `scan_en` hides the scan path behind a scan mux. The
data-side buffers were added for that (`runs/r12_sdfhx4.rst`, `runs/r13_release.rst`).
