r04: global-route layers and the M2 and M3 congestion
=====================================================

The second and third attempts at the congestion target (at most 2% of gcells above 90%
usage on each of M2 to M5). Run r02 had shown that a lower placement density
barely moves the figures. M4 to M7 carry little wiring, so this trial asked
the global router to charge the two lowest layers more and the upper layers
less, to move wiring up.

The clock-tree database of r01 (the netlist and placement of r01 to r03) was
routed globally once more with the platform's single adjustment of 0.25 on
every layer replaced by 0.45 on M2, 0.35 on M3 and 0.15 on M4 to M7
(30 congestion iterations, as in the flow), and measured with the project's
check (``scripts/check_congestion.tcl``), which counts usage against the
capacity that remains after blockages and adjustments.

In a second trial (r04b) the same database was routed globally with the
platform's adjustments but with M1 open to signal nets (clocks stayed on M2
to M7), so that pins could join on M1 without climbing to M2. The layer
target allows signals on M1 to M7.

============= ================ ================= =================
layer         r01 (0.25 each)  r04a (0.45, 0.35, r04b (M1 open)
                               0.15)
============= ================ ================= =================
M1            not routed       not routed        3.65% of 7,360
M2            9.34%            16.03%            9.85%
M3            5.88%            4.48%             5.67%
M4            1.04%            1.17%             1.12%
M5            0.77%            0.78%             0.40%
overflow      0                0                 0
============= ================ ================= =================

Hot gcells of M2 to M5 in r04a, on an 8 x 8 grid over the die, north at the
top::

       34    65    89    30   254   269    90     0
       94    50   111   112   508   471   467     0
      120    55   281   390   738   722   606   230
      284   173   702   668   987   578   416   534
       59    40   519   962   922   703   429   428
       58    18   160   677   796   515   324   126
      139   100    86     0   156   306    75     0
       47    54    86     4   112     0     0     0

Reading. In r04a M3 eased by 1.4 points, but M2 lost most of its remaining
room and crossed 16%: the M2 demand did not move up. In r04b the router found
capacity on M1 in only 7,360 of about 80,000 gcells, since the cells' own M1
shapes fill the rest, and M2 did not improve. On ASAP7 the cells' pins are on
M1, so nearly every pin is reached from M2. The three trials (r02, r04a,
r04b) fit the reading that the M2 usage of a gcell follows the number of pins
under it rather than the nets that pass over it; this is inferred from the
trials, not counted pin by pin. With the outline fixed by the target of 46%
utilization, the pin density of the logic area is fixed too, which would also
explain why the lower placement density of r02 changed little (the cells
still fill the same core). The flow keeps the platform's settings. The target
stays in ``signoff/pending`` with the figures of the final run (r05); what
limits it is taken to be the pin density at 46% utilization with M2 as the
only free pin-access layer.
