r01: first full synthesis and placement
=======================================

The first synthesis of the whole RTL, at four engines, gave 57,578 cells
(15,272 um2 with the macros). Each engine took about 8,900 cells, against
6,500 in the plan, so three engines (about 48,700 cells) come nearest the
planned 50,000 and ``ENGINES`` was set to 3. The row rate is then
``160 / 3`` cycles, which meets the goal exactly.

With three engines the outline derived from 46% utilization is 199.26 x
166.05 um. Placement, with the scan flip-flops swapped in after floorplan and
the 16 chains stitched after global placement, gave:

======================================= ===========
figure                                  value
======================================= ===========
instances (standard cells)              50,384
standard-cell area                      7,564 um2
macro area                              7,174 um2
utilization                             45.6%
setup WNS at the slow corner            +12.9 ps
setup TNS                               0
hold WNS, ideal clocks                  -13.1 ps
======================================= ===========

The worst setup path is the ``lde_tready`` output, which leaves 283 ps after
the 578 ps budget and the 27 ps uncertainty::

    u_core_reset_sync/u_second/QN (DFFASRHQNx1_ASAP7_75t_SL)   49.99
    place4989/Y (BUFx5_ASAP7_75t_L)                             91.18
    u_lde_rx/_1348_/Y (NOR2x1_ASAP7_75t_SL)                    159.83
    place4655/Y (BUFx2_ASAP7_75t_L)                            221.74
    output399/Y (BUFx2_ASAP7_75t_L)                            269.10
    lde_tready (out)                                           270.10
    data required time                                         283.00
    slack (MET)                                                 12.90

It runs from the synchronized reset through the gate that forces
``lde_tready`` low, so the reset gating, not the ready register, sets the
margin on this port. The add-step loop of the engines is not among the worst
paths at placement. Hold is not repaired before the clock tree, so the hold
figure is the ideal-clock estimate only.

The picture shows half A of the tile buffer as two mirrored pairs along the
north edge of the west half, half B along the south edge, and the pending
SRAM in the north-east corner. The logic gathers in the centre and east,
where the engines sit, which is the congestion risk named in the plan. No
global route was run in this record.

The worst path of the engines' add-step loop at placement (slow corner,
placement parasitics, ideal clocks) has 30.5 ps of slack. It starts at a lane
operand register and does not pass the job bus, which is captured at the end
of an engine's last step cycle::

    g_engine[2].u_engine/g_lane[1].lane_ab/QN (SDFHx1_ASAP7_75t_L)
    INVx3, BUFx6f                          operand select fanout
    NAND2, OAI22, OR3                      carry-save and operand select
    AND4, AND2, AO32, AOI211, AO221, NAND2 prefix carry tree
    XNOR2, XOR2                            sum and partner XOR
    AND2, AO21, AO221                      rotate and write mux
    g_engine[2].u_engine/row_b[0][17]/D (SDFHx1_ASAP7_75t_L)
    data arrival time                      801.2
    slack (MET)                            30.5

After the clock tree and global route of the same database the worst setup
slack is +1.1 ps and the worst hold slack +10.0 ps, with 1,530 hold buffers,
and the global route has no overflow. The project's congestion check reads
9.3% of the M2 gcells and 5.9% of the M3 gcells above 90% usage, against the
limit of 2%, so this placement does not meet the global-route target.
