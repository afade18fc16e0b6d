Bench: mutant survivors
=======================

The first mutant run of the top (``signoff run signoff/vd_top.toml --only
mutants``) passed its bars with six survivors, and the first run of the tile with
three. Each survivor was read against the specification and either given a test
that catches it or shown to change no port.

Survivors and outcome
---------------------

=====  =====  =============================================  ====================================
Level  Id     Mutant                                         Outcome
=====  =====  =============================================  ====================================
top    10     tile 7's valid enable ignores the stall        caught by ``test=sweep``: the
                                                             channel offset sweeps 0 to 7 and
                                                             stays at 7 for 1,500 steps, under
                                                             throttled output (``+holds``)
top    99     stall_q never rises                            caught by ``test=sweep``, which
                                                             holds out_ready low for 2,000 to
                                                             5,000 cycles and hangs on the mutant
top    109    only two block buffers usable                  caught by the flush bound: the last
                                                             word leaves 324 to 394 cycles after
                                                             the last pair against 300
top    20     FIFO write clock inverted                      changes no port: every write input is
                                                             launched at the rising edge and a
                                                             pair is read at least one edge after
                                                             its write
top    106    one engine's issue flag set without firing     argued to change no port: it differs
                                                             only in a state that the RTL's
                                                             buffer assertion forbids; not proved
top    6      scan enable stuck at 1 on one square register  real but rare: at a stall onset one
                                                             branch metric uses the next sample's
                                                             square; caught once in about 40
                                                             trial runs, so still a survivor
tile   8      a bit of the local best compare stuck          caught by ``test=ties``
tile   17     one bit of a square stuck at 1                 caught by ``test=ties``
tile   103    best stage 1 enable stuck at 1                 real: under a stall that starts on
                                                             one edge the tile's best shows the
                                                             next step's; it matters only at a
                                                             regular traceback start, where the
                                                             paths have merged in normal data.
                                                             432 trial runs never caught it
=====  =====  =============================================  ====================================

The ``ties`` case builds one-step and short sectors whose final best state is an
exact tie between two data states, or whose deciding branch metric sits on a
rounding boundary of the shift by 6, so the flush's start state and the last
bits follow the local compare directly. Hundreds of noisy short sectors had
changed the output under mutant 8 in none of 1,691 steps.

Each new check was seen to fail on its mutant, rebuilt from the mutant tool's
``mutated.v``.

Results
-------

=====================  ======================  ======================
Figure                 before                  after
=====================  ======================  ======================
top, all mutants       27 of 30 caught         29 of 30
top, control mutants   17 of 20                19 of 20
tile, all mutants      28 of 30                30 of 30
tile, control mutants  19 of 20                19 of 20
bench runs             10                      12 (sweep, ties)
bench simulation time  27 s                    36 s (top), 33 s (tile)
=====================  ======================  ======================

Not done: a tile-level bench that drives the stall pin directly would reach
mutant 103, and a response set that keeps (offset 5, transition 6) on the
decided path would likely reach mutant 6.
