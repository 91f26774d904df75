r02: placement density and global-route congestion
==================================================

The global route of r01 has no overflow, but the project's congestion check
(``make check-congestion``) finds more than 2% of the gcells above 90% usage
on M2 and M3. Usage is counted against the router's own capacity, after
blockages and the layer adjustments of the flow. The hot gcells of M2 and M3,
counted on an 8 x 8 grid over the die (north at the top), lie all over the
logic area and not at the SRAM pin channels::

       28    62    51     8   129   136    51     0
       81    43    74    79   341   250   330     0
       74    50   186   273   555   539   363   142
      230   100   480   438   668   356   273   324
       85    45   276   697   571   544   276   247
       81    21    83   509   550   361   189    71
      148   101    72     0    83   150    28     0
       54    60    57     1    37     0     0     0

To test whether the centre was packed too tightly, the same floorplan was
placed at a density of 0.48 instead of 0.56 and taken through the clock tree
and global route (build folder of its own, same netlist and settings
otherwise).

=================== ============== ==============
figure              density 0.56   density 0.48
=================== ============== ==============
placed setup slack  +12.9 ps       +13.1 ps
global-route setup  +1.1 ps        +0.1 ps
global-route hold   +10.0 ps       +9.6 ps
overflow            0              0
M2 above 90%        9.34%          8.90%
M3 above 90%        5.88%          5.50%
M4 above 90%        1.04%          1.04%
M5 above 90%        0.77%          0.79%
=================== ============== ==============

Spreading the cells moved the figures by less than half a point, so the
crowding is not the placer's packing but the wiring of the logic itself on
the two lowest routing layers, while M5 to M7 stay nearly empty. The flow
keeps the density of 0.56. The miss stays in ``signoff/pending``; the next
attempts are to move long nets to the upper layers and to reduce the pin
count of the engines, whose inverting flip-flops bring about one inverter
each.
