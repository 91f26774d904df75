# vcb: trace-column Merkle commitment builder

`vcb` takes 16-column trace tiles from a STARK prover's low-degree-extension
pipeline, transposes them into rows, hashes every row as a 64-byte BLAKE2s-256
leaf and reduces the leaves pairwise to a Merkle root, sending every digest of
every level on its output stream. It is hardened as one flat ASAP7 macro at
1.125 GHz with nine SRAMs, and the prover carries 32 copies.

![placed vcb](runs/r01_first_placement.png)

The block is not signed off. The design is placed on its floorplan; clock
tree, routing and the whole sign-off run are still open (see Status).

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, placed | 888 ps, WNS >= -45 ps at placement | +12.7 ps | r01 |
| setup and hold at SS and FF, routed | no negative slack | not run yet | |
| cells, at synthesis | about 50,000 (locked ceiling 100,000) | 48,700 at three engines | r01 |
| engines | 3 to 5 | 3 | r01 |
| cycles_per_row * engines | at most 160 | see Status | |
| outline | width 1.2 x height, 46% utilization | 199.3 x 166.1 um, 45.6% | r01 |
| SLVT share | at most 28% of cells | 26.0% placed (four-engine trial) | r01 |
| global route | no overflow, at most 2% of gcells above 90% on M2 to M5 | not run yet | |
| static IR drop | at most 3% per rail | not run yet | |
| scan | 16 chains within 5% | stitched at placement | r01 |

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
signoff/vcb.toml --only lock,design,bench`, the mutants, and the flow through
global placement with the floorplan and constraint checks and `signoff run
--early` on the placed database. `make signoff` builds the block to GDS and
runs the whole sign-off.

## Status

Open items are listed in `signoff/pending` with their figures. The runs are
in `runs/README.md`.
