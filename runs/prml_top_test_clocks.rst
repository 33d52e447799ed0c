Test-mode hold at the top
=========================

The top's clock tree is built under the flow's constraints, which are the
func mode's with the scan enable left free. After the tree, ``flow/test_hold.tcl``
repairs hold once more under the capture and the shift constraints, one
session each, because in test mode every flop takes a domain clock through
its clock mux.

Run top-7
---------

Run top-7 was the first top with the routed partition's views. After the
tree the functional modes were clean (``worst slack max 0.051``, ``min
0.098``), but both test modes missed hold by far, and the repair gave up::

    == 4_2_hold_capture.log
    worst slack min -1.819
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -1.145
    == 4_2_hold_shift.log
    worst slack min -4.136
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -1.145

Every path left was a port path. The worst was ``servo_valid`` into its pin
register at the fast corner, launched by the input delay at the reference
pin of ``clk_scan`` and captured by ``scan_top`` about 3.6 ns later::

     0.000    8.234 ^ input external delay
    ...
    10.578   data arrival time
     2    0.289    1.804    1.322    9.868 ^ u_scan_clock.u_top_gate.u_cell/GCLK (sg13g2_lgcp_1)
     2    0.084    0.132    0.802   10.669 ^ u_sample_clock_mux.u_cell/X (sg13g2_mux2_2)
    ...
    11.722   data required time
    -1.145   slack (VIOLATED)

Two faults add up here:

- The test-mode budgets counted from the mean arrival of ``clk_scan``,
  whose only registers are the phase counter and its neighbours. The
  registers behind the ports run on the domain clocks, which pass a gate,
  a long wire and a clock mux before the functional tree. The budget
  thus asked the tester for 3 to 4 ns of hold on every port, and the flow
  strung up to nine delay cells onto ``servo_valid`` and five onto each
  ``scan_in`` before it stopped.
- The five domain gates drive their clock muxes over bare wires, up to
  0.29 pF and 1.8 ns of slew at the top gate. In the flow's constraints
  ``clk_scan`` is held at 0, so these nets carry no clock and the tree
  builder never buffers them. In capture mode, where all five domains
  pulse on one edge, the gates' outputs then arrived up to 1.7 ns apart,
  and every boundary path from a partition to the top or to the next
  partition missed hold by up to 0.7 ns.

Fix
---

- In capture and shift, each port's delay now counts from the mean arrival
  of the domain clock whose registers it meets: ``scan_top`` for the
  functional ports and ``scan_out``, ``scan_part0`` for ``scan_in``, and
  for bypass select ``p`` the domain of the next hop. ``scan_en`` and
  ``scan_phase`` keep ``clk_scan``, and so does ``rst_sample_n``, whose
  5 ns bound from the pin would otherwise take in a domain tree's latency
  (a trial gave ``-4.451`` on it). The port budgets of 3.2 ns are as
  before.
- ``flow/test_hold.tcl`` buffers the gates' nets first
  (``repair_clock_nets -max_wire_length 300``) and then repairs hold.

A trial of both on the database of top-7, in a scratch session, gave::

    u_scan_clock.u_top_gate.u_cell/GCLK slew 1.804   before
    u_scan_clock.u_top_gate.u_cell/GCLK slew 0.311   after
    [INFO RSZ-0048] Inserted 65 buffers in 30 nets.
    [INFO RSZ-0032] Inserted 310 hold buffers.       capture
    worst slack min 0.057

and the same in shift (204 hold buffers, ``worst slack min 0.057``). Run
top-7 was stopped in detailed routing, and run top-8 starts again from
synthesis, since the constraints are an input of every stage.
