vd_tile: flops that store the complement
========================================

ASAP7's DFFHQN has only QN, and Yosys' dfflibmap put an inverter after every flop
(``.QN(~Q)``), so each register to register path and each neighbor output started
with 20 to 40 ps of inverter. The synthesis script now maps every flop through a
small techmap (flow/synth/store_inverted.v) that stores the complement: the
inverter moves to the D side, where ABC merges it into the logic cone, and QN
drives the loads directly.

Results
-------

===========================  ==============  ===================
Figure                       record 1        flops store ~D
===========================  ==============  ===================
synthesized cells            20,170          21,960
synthesized area             2,444 um2       2,630 um2
placed cells, area           20,116, 2,467   21,530, 2,622 um2
WNS                          -31.0 ps        -23.5 ps
TNS                          -2,793 ps       -1,359 ps
worst hold (ideal clocks)    +3.4 ps         +14.6 ps
overflow                     0               0 (M2 56%)
===========================  ==============  ===================

The gain is 7.5 ps of WNS and half the TNS, for 7% more cells and 6% more area,
which the 60% floorplan absorbs (core 75.01 x 58.59 um). The cell count stays under
the plan's 22,000. The worst path is still a neighbor output::

    u_acs.g_state[7].pm_q[4]$_DFF_P_/QN (DFFHQNx1)   60.1   60.1
    place1409/Y (BUFx6f, 15.9 fF)                     32.9   93.0
    output451/Y (BUFx6f)                              55.0  148.0    slack -23.5

What is left is the wire across the tile, which only a register per edge removes.
