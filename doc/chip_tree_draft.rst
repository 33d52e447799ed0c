What the chip's tree must balance to
------------------------------------

The chip sees ``prml_top`` as one block with two functional clock pins,
``clk_sample`` and ``clk_fabric``. Behind each pin lie the top's own
flops, the deskew buffers' memories and the four partitions with their
flops and memories. The Liberty views give each pin two clock tree paths:

- ``min_clock_tree_path`` is the earliest clock arrival at any of these
  flops, latches or memories, partitions included.
- ``max_clock_tree_path`` is the latest.

Both count from the pin, driven by the ``sg13g2_buf_4`` that the block's
constraints put on every input, and each arrival is taken midway between
its early and late path, so the 5% derates cancel. The flow writes them
from a flat reading of the routed netlists and extraction of both levels
(``flow/clock_paths.tcl``), because OpenSTA's ``write_timing_model`` picks
the extreme sink counting a partition view's own clock tree path and then
writes the arrival at the partition pin without it. Each view states the
transition at the pin in a comment at its head. The view check
(``scripts/view_check.sh``) holds every path to a flat reading of the
sign-off netlists and SPEF within 0.05 ns, at the same transition.

The port budgets count from neither path. They count from the mean clock
arrival of the top's own registers (see "Port timing"), which lies between
the two:

============  =======  ===============  ===============  ===============  ===============
clock         corner   earliest (ns)    mean (ns)        latest (ns)      latest - mean
============  =======  ===============  ===============  ===============  ===============
clk_sample    slow     [final run]      [final run]      [final run]      [final run]
clk_sample    typical  [final run]      [final run]      [final run]      [final run]
clk_sample    fast     [final run]      [final run]      [final run]      [final run]
clk_fabric    slow     [final run]      [final run]      [final run]      [final run]
clk_fabric    typical  [final run]      [final run]      [final run]      [final run]
clk_fabric    fast     [final run]      [final run]      [final run]      [final run]
============  =======  ===============  ===============  ===============  ===============

Insertion delay for the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tree builder takes a single figure as a block pin's insertion delay and
balances the pin so that its sinks land with the chip's own registers.
For the budgets to hold as signed off, that figure must be the register
mean above at the transition stated in the view, not either clock tree
path. The chip's registers that drive or capture the block's ports are
then clocked at the pin's arrival plus the mean.

OpenROAD's ``clock_tree_synthesis`` reads the insertion delay of a macro
pin from its Liberty view and takes ``max_clock_tree_path``. We checked
this with the flow's OpenROAD (26Q2) on a small tree of 32 flops beside
one ``prml_part`` whose view carried 1.0 ns as its minimum and 2.0 ns as
its maximum path, at the typical corner:

- The flops landed 1.82 ns after the partition's pin.
- With the two figures swapped they landed 0.85 ns after it.
- With ``-no_insertion_delay`` they landed 0.19 ns before it.
- A ``set_clock_latency`` on the partition's pin before the tree step left
  the tree unchanged, so OpenROAD's tree builder does not take the latency
  from the constraints.

The chip's flow should therefore read a tree view of ``prml_top`` in its
tree step. This is a copy of the hand-off view at the tree step's corner
with both clock tree paths of each pin set to that corner's register mean.
Timing, repair and sign-off go on with the hand-off view itself, whose
paths are the true extremes. The hand-off does not carry this copy. A
tool that takes a pin's insertion delay from a command, rather than from
the view, is given the mean directly. The mean holds for the transition
stated in the view, and a chip whose last stage gives the pin a much
slower edge must measure it again.

Cost of an error at the sample inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample inputs (``fe_sample``, ``fe_dropout``, ``servo_bin``,
``servo_valid`` and ``fmt_ready``) have a minimum input delay of 0.0 ns
from the ``clk_sample`` register mean and a hold uncertainty of 0.05 ns.
The chip may change these inputs at its clock edge itself, so the block's
own hold slack at them is the only margin.

If the pin's insertion delay is set e short of the mean, the pin and every
register behind it are clocked e late against the chip's registers, and
each hold check at the sample inputs loses e. To keep the signed-off
margin, the chip would have to hold the inputs e after its edge, a minimum
input delay of e in place of 0.0 ns. We take e = 0.19 ns, the distance
from the mean to the latest top register at the slow corner in run
top-31, and apply it at the fast corner, where the sign-off's hold slack
(in ns) falls as follows:

==============  ==================  ==================  ==================
input group     sign-off hold       0.19 ns late pin    0.19 ns late pin
                slack, run top-31   run top-31          final run
==============  ==================  ==================  ==================
fe_sample       0.283               0.093               [final run]
fe_dropout      0.335               0.145               [final run]
servo_bin       0.230               0.040               [final run]
servo_valid     0.480               0.290               [final run]
fmt_ready       0.299               0.109               [final run]
==============  ==================  ==================  ==================

An error the other way, such as a tree builder taking the latest path,
clocks the pin early. Hold at the sample inputs then gains e, and setup
there loses it, as does hold at the block's outputs, whose minimum output
delay is also 0.0 ns. At the fast corner, where hold is checked, the
latest path lies [final run] above the mean for ``clk_sample``.
