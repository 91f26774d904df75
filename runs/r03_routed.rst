r03: first detailed route and sign-off of layout and timing
===========================================================

The clock-tree database of r01 was taken through global route (no overflow,
setup +1.1 ps, hold +10.0 ps), detailed route, fill and GDS with ``make
route final``. The detailed router needed five iterations and 54 minutes on
8 threads (peak 24.8 GB)::

    [INFO DRT-0199]   Number of violations = 22235.
    [INFO DRT-0199]   Number of violations = 3979.
    [INFO DRT-0199]   Number of violations = 3439.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 605765.

The sign-off command was then run on the final database for its layout and
timing groups (``signoff run signoff/vcb.toml --only
placement,macros,grid,routing,timing``), in both modes at SS, TT and FF with
parasitics it extracted itself:

============= ====== =====================================================
check         result figures
============= ====== =====================================================
placement     pass   die 33,087 um2, cell area 8,002 um2
macros        pass   11 of 11 items
grid          pass   7 of 7 items
routing       pass   no router marker, no open or short; 486 mm of wire
parasitics    pass   every loaded net annotated
electrical    pass   slew, capacitance and port buffers
corners       pass   one set of RC rules for slow and fast
constrained   pass   19 of 19 items
exceptions    pass   3 of 3 items
sdc           pass   21 of 21 items
slack         fail   setup func SS -14.2 ps (8 endpoints); hold -10.8 ps
                     at SS, -4.3 ps at FF (1 or 2 endpoints a mode and corner)
clocks        fail   port skew 61 ps at SS against 44.4 ps (5 of 394 port
                     registers); clock-pin slew 108 ps at TT against 60 ps
                     on one pin
============= ====== =====================================================

The sign-off's own lines::

    fail setup/func/SS: -0.014165 ns (at least 0), g_engine[0].u_engine/g_lane[2].lane_ab$_DFF_P_/QN to g_engine[0].u_engine/row_b[1][21]$_DFF_P_/D; 8 of 22604 endpoints miss, by 0.0488 ns in all
    fail hold/func/SS: -0.010794 ns (at least 0), scan_in[15] to g_engine[0].u_engine/run_tag[12]$_DFF_P_/SI; 2 of 22570 endpoints miss, by 0.01096 ns in all
    fail port_skew/func/SS/core_clk: 0.061392 ns (at most 0.0444), u_tile_buffer/g_half[1].g_bank[3].data[0]$_DFF_P_/CLK at 0.419, mean 0.3576; 5 of 394 port registers over
    fail slew/func/TT: 108.03 ps (at most 60), u_tree_stage/u_pending/read_done$_DFF_P_/CLK; 1 of 10856 pins over

Diagnosis. The setup misses are the add-step loop, which had 30.5 ps at
placement and lost about 45 ps to routed wires and the clock tree; every
failing endpoint is a state register of the engines. The hold misses are one
path, from ``scan_in[15]`` straight into the first flip-flop of its chain,
whose input has no hold buffer because the flow's hold repair ran before the
chain's input path was timed at its final length. The port-skew misses are
the four write-data registers of one SRAM bank whose clock branch sits apart
from the mean of the LDE port registers, and the slew miss is a clock gate
that drives a single register through a long wire.

Not run in this record: DRC and LVS of the GDS, antenna, power and IR drop,
gate-level runs, coverage, equivalence, crossings and structure. These need
the whole sign-off run that ``make signoff`` starts. The misses above stand
in ``signoff/pending``. The next step is a scripted ECO on the routed
database: upsizing and buffering along the eight engine endpoints, a delay
cell on the scan input, the clock branch of the half-B bank-3 registers
moved to the port registers' tree level, and a buffer at the read-done clock
pin.
