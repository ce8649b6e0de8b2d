Settling constant of the synchronizer flop
==========================================

Run M1 is ``python3 sim/metastability/run_metastability.py`` at eight jobs
(208 circuit simulations, about three minutes on a loaded machine). The kit
gives no metastability figures for its scan flop, which every synchronizer
of the cell queue and the ring node is placed as (``SDFHx1_ASAP7_75t_R``),
so the run measures them on the kit's extracted view of the cell, with the
load that the first stage has in the placed design.

==============  ========  =======  =================  ==========  ====================
Corner, D edge  tau (ps)  Tw (ps)  Nominal t_cq (ps)  R^2 of fit  Worst residual (ps)
==============  ========  =======  =================  ==========  ====================
SS, rising      21.886    3.043    92.058             0.9999976   0.092
SS, falling     21.560    1.499    89.056             0.9999806   0.251
TT, rising      13.397    1.474    60.354             0.9999950   0.077
TT, falling     13.190    0.967    60.781             0.9999811   0.151
==============  ========  =======  =================  ==========  ====================

The simulated nominal clock to output lies within 3 to 6% of the kit's
Liberty tables at a similar slew and load. Fitted over a wider range of
offsets (1e-17 to 1e-14 s), tau comes out 0.5 to 1% lower, with a worst
residual of 0.88 ps, so the deepest range is used. With the load of a D pin
and 1 fF in place of the placed load, tau moved by under 0.3%; with a 50 ps
clock slew, tau stayed within 0.1% and the rising window fell by 20%.

The script was seen to fail on bad inputs: a copy of the deck that includes
a missing model card ended ``metastability: FAIL TT rise: ngspice failed``,
and one that rounds the offset to 10 fs gave nine equal delays and ended
``metastability: FAIL TT rise: fit poorer than R^2 0.9999 or residual 0.5
ps``, each with exit 1.

Not measured: the FF corner, the scan-enable synchronizers of the clock
controllers (``DFFHQNx1``) and the reset synchronizers
(``DFFASRHQNx1``). The window counts only data that arrives early enough to
be captured; counting the late side too would double it and cost 15 ps of
settling time at SS.
