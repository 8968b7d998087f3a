Routing and the global-route overflow
=====================================

The first routed trial at 16 lanes reached a GDS with no router or antenna
violations, but its global route exceeded the adjusted capacity on 395
gcell edges by 492 tracks. The congestion report put nearly all of them in
one area between x = 600 and 800 um and y = 800 and 1,000 um, mostly on
vertical edges. The placed DEF showed about 1,600 cells there: 980 of the
correlator's own logic (outside its ten segments) and 334 of the register
file, with buffers from placement repair.

That spot is a hub. The 540-bit reference store, its readback mux and the
10-to-1 mux that counts each segment's negative signs, the squares and the
held peak values sit beside the register file, which also reaches the APB
window, the logger and the search. Routing from there runs mostly north to
south. The global-route reserves of 0.65 on Metal2 and 0.5 on Metal3 come
from a flow in which detailed routing dominated the run time; here detailed
routing takes about ten seconds, while those reserves left the global
router a third of Metal2 in a spot that detailed routing filled without a
violation.

Each run below was judged at global route, each step on the previous one.

===== ============================================= ================= ==========
Run   Change                                         Overflow (edges,  Setup,
                                                     tracks)           slow
===== ============================================= ================= ==========
trial reserves 0.65/0.5/0.15/0.15, density 0.65      395, 492          +0.82 ns
A     port buffers added                             365, 452          +0.68 ns
B     A with density 0.55                            311, 360
C     A with every cell padded by one site           543, 738
D     A with reserves 0.4/0.3 on Metal2/Metal3       77, 88            +0.68 ns
E     D with density 0.55                            39, 41            +0.76 ns
F     E with the hub cells padded by two sites       3, 3              +0.70 ns
G     hub padding of three sites                     2, 2              +0.59 ns
I     G with Metal2 reserve 0.35                     1, 1              +0.66 ns
final I with Metal4 reserve 0.1                      0, 0              +0.72 ns
===== ============================================= ================= ==========

Padding every cell (C) spread the segments as well and made it worse, so
the padding was kept to the hub (the correlator's cells outside its
segments, and the register file). The remaining single edges of G and I
were in the frequency estimator's working-set mux and again at the hub's
west edge, both on vertical edges.

.. image:: 03_routed.png

Routed result
-------------

The flow from synthesis to GDS (``make gds``, 8 threads) on commit
e1d5239 gave:

=========================================== ==============================
Figure                                      Value
=========================================== ==============================
global route overflow                       0
router violations                           0
antenna violations                          0
worst setup slack, slow / fast              +0.716 / +3.256 ns
worst hold slack, slow / fast               +0.232 / +0.093 ns
utilization after placement / final         53.8% / 56%
clk_core insertion, slow / typ / fast       1.423 / 0.923 / 0.638 ns
clk_core skew, slow / typ / fast            0.478 / 0.302 / 0.206 ns
=========================================== ==============================

The clock figures come from the project's clock-tree check over 7,169 flops,
1,067 clock gates and the 20 macro clock pins. The sign-off command, run on
this layout with ``--only timing,placement,routing,antenna,equiv,rtl``,
passed all 13 checks: setup slack +0.662 ns and hold slack +0.066 ns over
both modes and three corners. Its rtl check rests on 20,000 random cycles
for 711 of 23,314 compare points in the correlator segments, as its note
says. DRC, LVS, power and IR drop were not part of that run.
