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
top    6      scan enable stuck at 1 on one square register  caught by ``test=ties`` (stall onset
                                                             sectors below): at the onset one
                                                             branch metric uses the next pair's
                                                             square. A patched copy fails the
                                                             run at all 256 tile, transition
                                                             and reader places
tile   8      a bit of the local best compare stuck          caught by ``test=ties``
tile   17     one bit of a square stuck at 1                 caught by ``test=ties``
tile   103    best stage 1 enable stuck at 1                 caught by ``test=ties``: the onset
                                                             with step 511, a regular traceback
                                                             start, in best stage 1 makes block
                                                             2 decode offset 7 instead of 0
=====  =====  =============================================  ====================================

The ``ties`` case builds one-step and short sectors whose final best state is an
exact tie between two data states, or whose deciding branch metric sits on a
rounding boundary of the shift by 6, so the flush's start state and the last
bits follow the local compare directly. Hundreds of noisy short sectors had
changed the output under mutant 8 in none of 1,691 steps.

Each new check was seen to fail on its mutant, rebuilt from the mutant tool's
``mutated.v``.

Both stall onset survivors change a held register at the edge where the stall
starts, and show only when that edge meets one step. The ``ties`` case now ends
with 18 sectors of 560 steps on a response set where every transition is alike,
tiles 0 to 5 sit at (0, 0) and tile 7 at (8, -8).

- Each sector starts with 8 words held at the port, so the first word of block
  0 sets ``stall_q``. A gap of 0 to 17 cycles after step 320 moves the held
  steps back by one each, so step 511 meets the onset in every stage from the
  link register to the top's best search. A probe in a copy of the RTL showed
  one onset per sector, in the stage the generator states.
- Far and near pairs in turn give every branch metric 127 or 0, so all 64 path
  metrics stay equal. A square taken from the next pair lowers one metric by 32
  or more and draws the decided path through its tile and transition.
- A switch pair at step 512 favours tile 7, so a traceback that starts from the
  best state one step late decodes block 2 at offset 7.

The top's draw has moved since the first run. Its id 6 is now another mutant,
so mutant 6 was shown on a patched copy of the clock gate wrapper, and the
survivor 106 is now 108. In the same patched copy, forced enables on every
distance, metric and input register sampled (8 each) fail the run. Forced
enables on one tile's ACS state register (8 sampled), one half of its best
search (8) or its best stage 2 (7 of 8) do not. On these tied paths they change
only a state that the decided path does not pass, or the best state of a tile
that loses the tie to tile 0.

Results
-------

=====================  ========  ========================  ========================
Figure                 first     sweep and ties            stall onsets
=====================  ========  ========================  ========================
top, all mutants       27 of 30  29 of 30                  29 of 30
top, control mutants   17 of 20  19 of 20                  19 of 20
tile, all mutants      28 of 30  30 of 30                  30 of 30
tile, control mutants  19 of 20  19 of 20                  20 of 20
bench runs             10        12 (sweep, ties)          12
``ties`` run           none      0.8 s                     2.5 s
bench simulation time  27 s      36 s (top), 33 s (tile)   29 s (top), 32 s (tile)
=====================  ========  ========================  ========================

The last column comes from ``signoff run signoff/vd_top.toml --only mutants``
and the same for ``vd_tile``, each on this change and with ``--only bench``.
The top's survivors are 20 and 108. The bench times were taken on a machine
under a load of 6 to 8, where the other runs vary by up to 30% from run to
run. The ``ties`` run itself grows by 1.8 s, most of it the ring writes of the
new response set.
