First whole sign-off runs of the top
====================================

Run top-8 is the first top that went to GDS with the routed partition's
views: the placement of top-7, a new tree and test-mode hold repair
(``runs/prml_top_test_clocks.rst``), global routing with no overflow, and
detailed routing with five rounds of antenna repair. Its final stage merged
the GDS of partition run part-10.

Netlist names
-------------

The first ``signoff run`` on top-8 stopped in every check that reads the
final netlist::

    ERROR: Cannot add cell `\scan_tie_low' because a signal with the same
    name was already created

The scan stitching named both the tie cell of the off-chain flops and its
net ``scan_tie_low``. The netlist shift simulation found a second fault of
the same kind: the net that carries each chain in from the partitions kept
the name of the ``scan_out`` port that it had left, and the netlist writer
joined it to the port, which shorted the top's segment out of every chain.
Both are fixed in ``flow/scan_stitch.tcl`` (nets ``scan_low`` and
``scan_head_<chain>``). For this run the five nets were renamed in the final
database by a scratch step (``renamed the tie net and the four chain head
nets``), and the netlist was written again. The layout is unchanged.

An ECO of the top on the same database (run top-9) repaired setup to
+0.141 ns and the antenna net below, but its database was lost: the ECO
script was edited while the session ran, and the session then stopped on
the changed line. Sign-off therefore ran on top-8.

Findings of the second run
--------------------------

The deskew read path misses setup at the slow corner in func and bist,
which is finding R16 of the design review::

    0.0011    4.3605 ^ u_deskew.u_buffer1.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    6.9098   11.2703 ^ u_deskew.u_buffer1.u_macro/B_DOUT[26] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.4221   11.6924 ^ place12125/X (sg13g2_buf_4)
    0.1759   11.8684 ^ u_deskew.u_buffer1.read_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    0.0033   12.3529 ^ u_deskew.u_buffer1.read_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.5042   11.7737   library setup time
   -0.0947   slack (VIOLATED)

The read itself takes 6.91 ns with the derate, as the plan expected. Two
things break the plan's rules for this path. The buffer's clock arrives
0.71 ns after the capture register's (4.36 against 3.66 ns), because the
tree builder balanced the SRAMs' tree with the partitions' clock pins. And
the capture register is no longer at the macro pin: a repair buffer drives
346 fF to it, and the slow edge at D raises the register's setup time to
0.50 ns. The fix for the next pass is to keep the read registers fixed at
the pins after ``read_registers.tcl`` and to tap the buffers' clock no
later than their registers'. Eight endpoints miss, by 0.415 ns in all.

The other misses of the run, each listed in ``signoff/pending``:

- ``crossings``: the chain inputs into the partitions' ``scan_in`` pins were
  not in the crossing entry of the chain ports, which named only the bypass
  registers. The entry now names both.
- ``structure``: the AHB burst, protection and lock inputs are not read, as
  the interface note says. They are now allowed with that reason.
- ``slack`` in shift: paths from the partitions' ``tbl_rdata`` outputs to
  the D inputs of the top's flops (-0.461 ns). The cut in the constraints
  named the partition outputs with ``-from``, which the timer ignores
  (``is not a valid start point``). It now uses ``-through``.
- ``antenna``: ``fe_sample_q[28]`` on Metal2 (ratio 284.5, at most 200),
  which five rounds of repair in detailed routing left.
- ``electrical``: ``scan_phase`` leaves the phase counter with no buffer,
  since the flow's buffering skips a port whose driver is constant under
  the flow's constraints.
- ``macros``: the top was floorplanned with the LEF of partition run part-8.
  The partition's grid change of part-10 widened its bloated obstructions
  from x 0.815 to 926.545 um to x 0.335 to 928.465 um. The top must be built
  again from its floorplan with part-10's views.
- ``clocks`` in capture: the test clock reaches the AHB registers through
  the short ``clk_fabric`` tree and the sample registers through the long
  one, 1.98 ns apart at the slow corner (at most 1.2), and ``clk_scan`` has
  no tree of its own (177 ps of slew at the typical corner, at most 150).
