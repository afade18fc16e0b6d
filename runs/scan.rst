Scan chains and shift simulation
================================

Both levels get full scan in the database, by the procedures in
flow/lib/scan.tcl. The floorplan stage swaps every plain flop for its scan flop
before the core is sized and stitches the chains in name order, so that every SI
pin is driven when the constraints are checked. The placement stage stitches them
again by location right after global placement, before repair. The chain order
goes to ``build/BLOCK/scan_chains.txt``, and scripts/scan_shift.py shifts a random
pattern through every chain of the netlist written from the database.

Swap
----

- DFFHQNx1 to x3 become SDFHx1 to x3, DFFLQN becomes SDFL, of the same flavour and
  under the same name, with SE on scan_en. Both have only QN and store the
  complement, so the data path is unchanged.
- DFFHQx4 and DFFLQx4 (Q only) would become SDFHx4 or SDFLx4 with an inverter
  after QN. Synthesis maps neither at present.
- Flops with an asynchronous set or reset have no scan flop and stay out of the
  chains. In the top these are the four synchronizer flops of u_reset_core and
  u_reset_ring (DFFASRHQNx1). The kit has no ASYNC_DFFH cell.

Stitching
---------

- Each scan flop's clock is traced back through buffers, inverters and clock gates
  to its port. Chains of one clock hold one edge only, so clk_core and clk_ring
  never share a chain. All flops of both levels are on the rising edge.
- The flops of a clock are cut into as many parts as the clock has chains, of equal
  count within one flop, by halving the longer side of their bounding box. Each
  port pair takes the free part nearest to its pins.
- Within a part the order is a nearest neighbor walk from the scan_in pin.
- A flop named in ``scan_not_last`` (``*sync_q\[0\]*``, the first stage of every
  vd_sync) is never last, so no synchronizer drives a scan output.
- The chain's head is the scan_in port, or the buffer that buffer_ports put behind
  it. The chain's tail takes over the buffer that drove scan_out from the RTL's tie,
  and the tie is removed once it has no load.
- In the top, scan_in[31:0] and scan_out[31:0] reach the tiles through buffers
  only. The chain file names the tile and its pins for each of them.

Every SDFH inverts from SI to QN, so a chain of odd length gives scan_out the
complement of scan_in. The chain file records this as ``invert``.

Chains
------

Tile, from ``build/vd_tile/3_place.odb``:

=====  ========  =====  ======  ========================
Chain  Clock     Flops  Invert  Wire, pin to pin (Manhattan)
=====  ========  =====  ======  ========================
0      clk_core  364    no      610 um
1      clk_core  363    yes     489 um
2      clk_core  363    yes     535 um
3      clk_core  363    yes     569 um
=====  ========  =====  ======  ========================

All 1,453 flops of the tile are in the chains.

Top, by location after global placement (the placement stage then stopped in
the detailed placer's row check on the end caps, so no placed top was written):

=====  ========  =====  ======  ========================
Chain  Clock     Flops  Invert  Wire, pin to pin (Manhattan)
=====  ========  =====  ======  ========================
32     clk_core  700    no      1,567 um
33     clk_core  701    yes     1,012 um
34     clk_core  701    yes     1,912 um
35     clk_core  700    no      1,752 um
36     clk_core  701    yes     1,528 um
37     clk_ring  177    yes     281 um
=====  ========  =====  ======  ========================

3,680 flops are swapped in the top. Chains 0 to 31 run through ``g_tile[t].u_tile``
pins scan_in[c] and scan_out[c], with 4t + c the chain number.

Shift simulation
----------------

scripts/scan_shift.py writes the Verilog from the database, builds a model of
every cell in the netlist from the kit's Liberty functions (flops with 10 ps from
clock to output, the clock gate as a latch and an AND gate), gives the macros
empty models from their LEF and builds it with Verilator. With test_mode and
scan_en high and both clocks at 100 MHz, it shifts a random pattern of the longest
chain's length plus 200 bits into every scan_in. For each chain it searches the
delay and polarity at which scan_out repeats scan_in over the whole run and
passes only at exactly the chain file's length and invert. In the top, the tiles'
netlists and chain files are given with ``--block``.

The tile's placed database (a copy of ``build/vd_tile/3_place.odb`` with its
chain file) passes in about 70 s on 4 threads::

    python3 scripts/scan_shift.py --design build/scan/flow_tile/3_place.odb \
      --chains build/scan/flow_tile/scan_chains.txt --top vd_tile --work build/scan/sim_flow_tile

    scan_shift: chain  0 (clk_core) length 364 invert 0: measured 364 cycles, invert 0: pass
    scan_shift: chain  1 (clk_core) length 363 invert 1: measured 363 cycles, invert 1: pass
    scan_shift: chain  2 (clk_core) length 363 invert 1: measured 363 cycles, invert 1: pass
    scan_shift: chain  3 (clk_core) length 363 invert 1: measured 363 cycles, invert 1: pass
    scan_shift: 4 chains, 564 shift cycles, 69 s
    scan_shift: PASS

With ``--cut`` the SI pin of the middle flop of the first chain is tied low in the
copy of the netlist. On a placement with the same chains, that chain then fails
and the script exits 1::

    scan_shift: SI of u_acs.g_state\[4\].dec_q\[1\]$_DFF_P_ tied low in the copy of the netlist
    scan_shift: chain  0 (clk_core) length 364 invert 0: measured no shift: FAIL
    scan_shift: chain  1 (clk_core) length 363 invert 1: measured 363 cycles, invert 1: pass
    ...
    scan_shift: FAIL 1 of 4 chains

The top passes on a copy of its floorplan database, stitched again in name order
there so that the chain file matches it, with the placed tile's netlist and chain
file for all eight tiles. All 38 chains pass in 471 s, of which the Verilator
build takes 446 s::

    python3 scripts/scan_shift.py --design build/scan/vd_top/2_floorplan_stitched.odb \
      --chains build/scan/vd_top/scan_chains.txt --top vd_top \
      --block vd_tile=build/scan/sim_flow_tile/vd_tile.v,build/scan/flow_tile/scan_chains.txt \
      --work build/scan/sim_top

    scan_shift: chain  0 (g_tile\[0\].u_tile scan_in[0]) length 364 invert 0: measured 364 cycles, invert 0: pass
    ...
    scan_shift: chain 31 (g_tile\[7\].u_tile scan_in[3]) length 363 invert 1: measured 363 cycles, invert 1: pass
    scan_shift: chain 32 (clk_core) length 701 invert 1: measured 701 cycles, invert 1: pass
    scan_shift: chain 33 (clk_core) length 700 invert 0: measured 700 cycles, invert 0: pass
    scan_shift: chain 34 (clk_core) length 701 invert 1: measured 701 cycles, invert 1: pass
    scan_shift: chain 35 (clk_core) length 701 invert 1: measured 701 cycles, invert 1: pass
    scan_shift: chain 36 (clk_core) length 700 invert 0: measured 700 cycles, invert 0: pass
    scan_shift: chain 37 (clk_ring) length 177 invert 1: measured 177 cycles, invert 1: pass
    scan_shift: 38 chains, 901 shift cycles, 471 s
    scan_shift: PASS

A missing simulator, a failed build or a short trace also fail.

Scan enable
-----------

constraints/vd_tile.func.sdc holds scan_en at 0, so buffer_ports and
repair_design leave its net alone. On the placed tile it is one net from the port
to 1,546 pins (1,453 SE of the flops, 93 of the clock gates), and in shift mode
every one of them is over the slew limit::

    u_bm.g_transition[15].g_reader[1].square_q[13]$_DFF_P_/SE  320.00 7234.71 -6914.71 (VIOLATED)

In a scratch run with ``unset_case_analysis [get_ports scan_en]`` after the
stitch, repair_design put 51 buffers on the net and the placed WNS did not change
(-36.7 ps either way, on the earlier synthesis). The flow must repair this net,
either so or with scan_en free in the SDC that its stages read.

Not yet checked
---------------

- The top's shift simulation on a placed database, with its chains in location
  order.
- Hold on the shift paths after the clock tree, in shift mode.
- The chains after the routed stages. The script takes any later database.
