# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![placed vcb](runs/r01_first_placement.png)

The block is not signed off. It is routed to GDS on its floorplan (run r03)
with no router marker; setup misses by 14.2 ps and hold by 10.8 ps on a few
endpoints, the global-route congestion target is missed, and DRC, LVS, IR
drop and the rest of the whole sign-off run are still open.

## Targets

Figures are from run r01 (`runs/r01_first_placement.rst`) unless marked; runs r01 to r03
were built from commit be65df9, before the `dig_tlast` reset of commit 0ecd66f.

| target | limit | measured | state |
| --- | --- | --- | --- |
| core_clk setup at SS, placed | 888 ps; placed WNS no worse than -45 ps | +12.9 ps | met |
| setup and hold after detailed route, both modes, SS/TT/FF | no negative slack | setup -14.2 ps (func, SS, 8 endpoints); hold -10.8 ps (SS), -4.3 ps (FF), 1 or 2 endpoints (r03) | missed, pending |
| cells at synthesis | about 50,000 | 46,301 | met |
| engines | 3 to 5 | 3 | met |
| cycles_per_row * engines | at most 160 | 53.3333 * 3 = 160.0 (bench `test=workload`) | met |
| latency, complete message to port | at most 84 cycles | 83 cycles port to port, root and right child | met in the bench |
| outline | width 1.2 x height, 46% utilization | 199.26 x 166.05 um, 45.6% placed | met |
| SLVT share | at most 28% of cells | 22.4% after the clock tree | met |
| global route | no overflow; at most 2% of gcells above 90% on M2 to M5 | no overflow; M2 9.3%, M3 5.9%, M4 1.0%, M5 0.8% | missed, pending |
| scan | 16 chains within 5% | 678 to 679 flip-flops, 0.15% apart, shift simulation passes | met at placement |
| reset | no control output unknown after reset | passes on the synthesized netlist | met |
| static IR drop | at most 3% per rail | not run | open |
| routing, placement, grid, macros, constraints | sign-off checks | pass (r03) | met |
| clocks | port skew, clock-pin slew | port skew 61 ps against 44.4 ps on 5 registers; slew 108 ps against 60 ps on one pin (r03) | missed, pending |
| DRC, LVS, antenna, power, coverage, gate-level, equivalence, crossings | sign-off | not run | open |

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
`runs/README.md`. The bench, mutants (with one survivor in the pending
memory's read-register enable, which only reloads the register in idle
cycles after its data has been used), the early sign-off of the placed
database and the project's floorplan, reset, scan and threshold-voltage
checks pass. Coverage, gate-level runs, equivalence, crossings, DRC, LVS,
antenna, power and IR drop have not been run; the layout and timing
groups were run on the routed database in r03.
