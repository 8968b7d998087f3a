First full synthesis and the lane count
=======================================

The first synthesis of the complete RTL (slow corner, 8.695 ns, tech and
cell LEFs for the wire estimate, every register kept under its RTL name)
was run at the planned 32 search lanes, then at 16 and 64 to set the lane
count. Cells are counted per unit from the flat netlist's instance paths.

=============== ====== ====== ======
Unit            L = 16 L = 32 L = 64
=============== ====== ====== ======
u_correlator    22,904 22,907 22,865
u_search         3,719  5,529  9,171
u_detector       2,214  2,180  2,192
u_logger         3,020  2,987  2,986
u_apb, u_bist    1,113  1,122  1,117
u_ctrl, u_events 5,120  5,123  5,092
other              274    316    497
total           38,364 40,164 43,920
=============== ====== ====== ======

Every count is above the planned 32,000 cells, so the lane count that comes
nearest is L = 16, which is set in the top. The search then takes 32 passes
instead of 16. The correlator is the cause of the excess: its ten segments
alone are about 13,400 cells against the 14,500 planned for the whole unit,
and the frequency estimator and peak store add the rest.

At L = 16 the synthesis estimate first missed the clock by 1.16 ns on the
loss counters of the event queue (u_events count to lost_since through the
accept chain and a 16-bit saturating add). The sums for one to three losses
are now formed from the registers and selected by the late loss count.

=================== =========== ============ ==========
Run                 Cells       Estimate     Worst path
=================== =========== ============ ==========
L = 16, before      38,364      -1.16 ns     u_events lost_since
L = 16, after       39,175      +0.48 ns     u_detector long_average
=================== =========== ============ ==========

The estimate is the synthesis tool's layout estimate at the slow corner. The
placed figures are in the placement records.
