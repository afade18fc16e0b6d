vd_tile: scan flops free for sizing
===================================

Record 3 left the neighbor outputs 30 ps short because the flow's list of cells
that repair may not use still barred SDF*, as the kit's list does for synthesis.
With only SDFL (negative edge) barred, repair_timing sizes the path metric
registers up to SDFHx4 and their output buffers to BUFx12f.

Results
-------

===========================  ==============  ===================
Figure                       record 3        SDFH sizes free
===========================  ==============  ===================
placed cells                 21,770          21,679
placed cell area             2,751 um2       2,748 um2
utilization (flat)           60.0%           59.9%
WNS                          -30.6 ps        -3.8 ps
TNS                          -2,316 ps       -38.8 ps
worst hold (ideal clocks)    +1.2 ps         +5.4 ps
overflow                     0               0 (M2 58%, M3 45%)
===========================  ==============  ===================

The worst path is still a neighbor output, now 4 ps short of the launch tile's
120 ps::

    u_acs.g_state[3].pm_q[8]$_DFF_P_/QN (SDFHx4)   52.6   52.6
    place1815/Y (BUFx12f, fanout 4, 17.1 fF)        26.1   78.7
    output311/Y (BUFx12f)                           49.5  128.2
    pm_hi_out[44] (out)                                   128.8    slack -3.8

About 26 ps of it is the wire from the register to the far edge. A register per
edge would remove it.
