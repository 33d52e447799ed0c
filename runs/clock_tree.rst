Clock skew and insertion delay
==============================

In the partition ``clk`` feeds one tree for the flops and one for the
memories and clock gates. In the top every tree starts at a clock mux, and
each partition's trees continue the top's from its ``clk`` pin. We measured
both levels on the netlists and SPEF files of the sign-off runs part-11 and
top-14b with ``scripts/clock_tree.sh``. The partition is read alone with its
own constraints. The top is read flat (the top netlist with the four
partitions, each partition's SPEF read by ``-path``), as the flat timing
script reads it, because the sign-off command sees only one level's
registers. Every session sources the project's SDC with ``PRML_MODE`` set,
propagates the clocks and reads the parasitics at the slow or the fast
corner.

A register's insertion delay is the latency of its active clock edge,
midway between the earliest early and the latest late arrival, so that the
5% derates cancel. This is the figure whose mean the port budgets count
from. The skew is the largest less the smallest insertion delay of a clock's
flops. The memories' clock pins are given apart, since they are balanced
on trees of their own. The pin registers are the flops that
``fe_sample``, ``servo_bin``, ``servo_valid`` and ``fmt_ready`` reach with
no register between: 79 input registers of the samples and the servo
report, and 17 flops behind ``fmt_ready``.

Release 1.5 (runs part-26 and top-38)
--------------------------------------

These are the final runs of release 1.5, from the clean ``make signoff``
of commit ``c7fcb0d`` (``build/own/clock_tree``): release 1.4's structure
with the deskew read of release 1.5, which adds 429 top registers. The
script finds 99 pin registers (release 1.4: 96); which three were added
was not read. The tables were written by ``scripts/clock_tables.py`` from
the script's table.

The partition read alone, every mode, in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  all        3,836  1.481 / 0.640  1.699 / 0.748  1.878 / 0.865  0.396 / 0.225
``clk``  SRAM pins  5      1.639 / 0.716  1.829 / 0.813  1.933 / 0.864  0.294 / 0.148
=======  =========  =====  =============  =============  =============  =============

The top read flat with its partitions, func and bist (identical), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            19,534  4.024 / 1.768  4.271 / 1.876  4.491 / 1.999  0.467 / 0.231
``clk_sample``  top's own      4,190   4.060 / 1.774  4.275 / 1.867  4.392 / 1.913  0.332 / 0.139
``clk_sample``  partition 0    3,836   4.088 / 1.769  4.311 / 1.878  4.491 / 1.995  0.403 / 0.226
``clk_sample``  partition 1    3,836   4.033 / 1.768  4.257 / 1.878  4.437 / 1.995  0.404 / 0.227
``clk_sample``  partition 2    3,836   4.024 / 1.768  4.248 / 1.877  4.428 / 1.995  0.404 / 0.227
``clk_sample``  partition 3    3,836   4.041 / 1.773  4.265 / 1.882  4.445 / 1.999  0.403 / 0.226
``clk_sample``  pin registers  99      4.181 / 1.826  4.289 / 1.866  4.350 / 1.898  0.169 / 0.072
``clk_sample``  bypass         16      4.259 / 1.843  4.272 / 1.856  4.289 / 1.869  0.031 / 0.026
``clk_sample``  SRAM pins      24      3.960 / 1.716  4.326 / 1.906  4.539 / 1.997  0.579 / 0.281
``clk_fabric``  top's own      110     1.244 / 0.514  1.278 / 0.528  1.320 / 0.538  0.075 / 0.025
==============  =============  ======  =============  =============  =============  =============

Capture, in ns (shift gives the same figures but one, the latest
``scan_part0`` bypass register 0.001 ns later):

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    top's own      12     0.399 / 0.172  0.408 / 0.177  0.413 / 0.179  0.014 / 0.007
``scan_top``    top's own      4,284  6.210 / 2.720  6.426 / 2.812  6.542 / 2.858  0.332 / 0.139
``scan_top``    fabric         110    6.387 / 2.795  6.421 / 2.809  6.463 / 2.819  0.075 / 0.025
``scan_top``    pin registers  99     6.332 / 2.771  6.440 / 2.812  6.501 / 2.844  0.169 / 0.072
``scan_top``    SRAM pins      4      6.111 / 2.661  6.136 / 2.672  6.161 / 2.684  0.051 / 0.022
``scan_part0``  partition 0    3,836  6.163 / 2.683  6.386 / 2.792  6.566 / 2.910  0.403 / 0.226
``scan_part0``  bypass         4      6.333 / 2.774  6.333 / 2.774  6.334 / 2.774  0.000 / 0.000
``scan_part1``  partition 1    3,836  6.108 / 2.683  6.332 / 2.793  6.512 / 2.910  0.404 / 0.227
``scan_part1``  bypass         4      6.349 / 2.784  6.349 / 2.784  6.350 / 2.784  0.000 / 0.000
``scan_part2``  partition 2    3,836  6.103 / 2.684  6.326 / 2.793  6.506 / 2.910  0.404 / 0.227
``scan_part2``  bypass         4      6.367 / 2.769  6.367 / 2.769  6.368 / 2.769  0.000 / 0.000
``scan_part3``  partition 3    3,836  6.122 / 2.689  6.345 / 2.798  6.525 / 2.915  0.403 / 0.226
``scan_part3``  bypass         4      6.345 / 2.759  6.346 / 2.759  6.346 / 2.760  0.000 / 0.000
==============  =============  =====  =============  =============  =============  =============

Every bound of the plan is met. Against release 1.4 the ``clk_sample``
skew over the top's registers rose from 0.262 to 0.332 ns at slow and the
farthest top register from the mean from 0.145 to 0.215 ns, against
bounds of 0.50 and 0.25 ns; the top's mean moved 0.105 ns earlier.

Release 1.4 (runs part-24 and top-36)
--------------------------------------

These are the final runs of release 1.4, from the clean ``make signoff``
of commit ``6b82a6b`` (``build/own/clock_tree``): release 1.3's structure
with the spare flops on leaf nets of flops alone (27 at the top, 30 in
each partition) and the ECO's trim of each partition's bypass registers
(``runs/spare_cells.rst``). The tables were written by
``scripts/clock_tables.py`` from the script's table.

The partition read alone, every mode, in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  all        3,836  1.481 / 0.640  1.699 / 0.748  1.878 / 0.865  0.396 / 0.225
``clk``  SRAM pins  5      1.639 / 0.716  1.829 / 0.813  1.933 / 0.864  0.294 / 0.148
=======  =========  =====  =============  =============  =============  =============

The top read flat with its partitions, func and bist (identical), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            19,105  4.137 / 1.808  4.376 / 1.924  4.581 / 2.054  0.444 / 0.247
``clk_sample``  top's own      3,761   4.235 / 1.844  4.380 / 1.912  4.497 / 1.970  0.262 / 0.126
``clk_sample``  partition 0    3,836   4.177 / 1.820  4.401 / 1.930  4.581 / 2.047  0.404 / 0.227
``clk_sample``  partition 1    3,836   4.144 / 1.828  4.367 / 1.937  4.547 / 2.054  0.404 / 0.226
``clk_sample``  partition 2    3,836   4.137 / 1.815  4.361 / 1.925  4.541 / 2.042  0.404 / 0.227
``clk_sample``  partition 3    3,836   4.146 / 1.808  4.370 / 1.917  4.550 / 2.035  0.404 / 0.227
``clk_sample``  pin registers  96      4.239 / 1.844  4.359 / 1.904  4.476 / 1.944  0.237 / 0.100
``clk_sample``  bypass         16      4.375 / 1.884  4.387 / 1.898  4.416 / 1.915  0.041 / 0.031
``clk_sample``  SRAM pins      24      4.003 / 1.731  4.425 / 1.952  4.628 / 2.052  0.625 / 0.321
``clk_fabric``  top's own      110     1.325 / 0.549  1.345 / 0.557  1.412 / 0.574  0.087 / 0.025
==============  =============  ======  =============  =============  =============  =============

Capture and shift (identical), in ns:

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    top's own      12     0.395 / 0.170  0.405 / 0.174  0.411 / 0.177  0.016 / 0.007
``scan_top``    top's own      3,855  6.350 / 2.776  6.495 / 2.844  6.612 / 2.902  0.262 / 0.126
``scan_top``    fabric         110    6.474 / 2.811  6.495 / 2.819  6.561 / 2.836  0.087 / 0.025
``scan_top``    pin registers  96     6.354 / 2.776  6.474 / 2.836  6.591 / 2.876  0.237 / 0.100
``scan_top``    SRAM pins      4      6.118 / 2.664  6.174 / 2.690  6.230 / 2.717  0.112 / 0.053
``scan_part0``  partition 0    3,836  6.216 / 2.722  6.440 / 2.831  6.620 / 2.948  0.404 / 0.227
``scan_part0``  bypass         4      6.420 / 2.804  6.420 / 2.804  6.420 / 2.804  0.000 / 0.000
``scan_part1``  partition 1    3,836  6.183 / 2.730  6.407 / 2.839  6.587 / 2.956  0.404 / 0.226
``scan_part1``  bypass         4      6.450 / 2.812  6.452 / 2.814  6.456 / 2.816  0.006 / 0.005
``scan_part2``  partition 2    3,836  6.177 / 2.717  6.401 / 2.826  6.581 / 2.944  0.404 / 0.227
``scan_part2``  bypass         4      6.420 / 2.795  6.420 / 2.795  6.420 / 2.795  0.000 / 0.000
``scan_part3``  partition 3    3,836  6.188 / 2.710  6.412 / 2.819  6.592 / 2.937  0.404 / 0.227
``scan_part3``  bypass         4      6.417 / 2.786  6.417 / 2.786  6.417 / 2.787  0.000 / 0.000
==============  =============  =====  =============  =============  =============  =============

Every bound of the plan is met at both corners: ``clk_sample`` 0.262 ns
over the top's registers at slow, the farthest 0.145 ns from the mean,
0.444 ns over all registers; the partition means 0.040 / 0.020 ns apart
and the top's within 0.021 / 0.025 ns of each; ``clk_fabric`` 0.087 ns;
in capture the fabric's mean 0.000 ns from the other top registers' and
each domain's partition mean within 0.094 ns of ``scan_top``'s.

The top's clock network, from the walk of each clock in the sign-off's
power table (typical corner, workload window), has 1,975 cells and takes
17.16 mW (release 1.3: 1,932 cells, 16.53 mW); the script's table::

    clock	buffers	inverters	delay_cells	gates	muxes	sinks	power_mw
    clk_sample	1530	279	0	58	5	3784	16.444
    clk_fabric	46	5	0	3	1	110	0.193
    clk_scan	1618	284	0	66	6	3906	17.139
    scan_part0	31	0	0	0	1	7	0.717
    scan_part1	32	0	0	0	1	8	0.798
    scan_part2	32	0	0	0	1	7	0.774
    scan_part3	32	0	0	0	1	7	0.736
    scan_top	1472	284	0	61	2	3865	13.592
    all	1975 cells						17.159


Release 1.3 (runs part-20 and top-32)
--------------------------------------

These are the final runs of release 1.3, from the clean ``make signoff``
of commit ``66ad2bb`` (``build/own/clock_tree``), whose top adds the
fabric tree's balance and the ECO's test clock trim to release 1.2's
structure (``runs/prml_clock_structure.rst``). The tables were written by
``scripts/clock_tables.py`` from the script's table. The partition's
database is identical to run part-19's, and so are its figures.

The partition read alone, every mode, in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  all        3,806  1.466 / 0.627  1.696 / 0.745  1.861 / 0.858  0.395 / 0.231
``clk``  SRAM pins  5      1.619 / 0.699  1.812 / 0.797  1.916 / 0.849  0.297 / 0.150
=======  =========  =====  =============  =============  =============  =============

The top in the flat view, func and bist (identical figures), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            18,958  4.038 / 1.761  4.295 / 1.885  4.480 / 2.011  0.443 / 0.251
``clk_sample``  top's own      3,734   4.138 / 1.799  4.288 / 1.870  4.456 / 1.943  0.318 / 0.143
``clk_sample``  partition 0    3,806   4.080 / 1.764  4.314 / 1.883  4.480 / 1.996  0.401 / 0.233
``clk_sample``  partition 1    3,806   4.064 / 1.777  4.299 / 1.896  4.465 / 2.010  0.401 / 0.233
``clk_sample``  partition 2    3,806   4.065 / 1.779  4.300 / 1.898  4.466 / 2.011  0.401 / 0.233
``clk_sample``  partition 3    3,806   4.038 / 1.761  4.273 / 1.880  4.439 / 1.994  0.401 / 0.233
``clk_sample``  pin registers  96      4.138 / 1.803  4.295 / 1.869  4.371 / 1.898  0.232 / 0.095
``clk_sample``  bypass         16      4.200 / 1.824  4.311 / 1.865  4.431 / 1.912  0.231 / 0.089
``clk_sample``  SRAM pins      24      3.857 / 1.677  4.321 / 1.898  4.530 / 2.000  0.673 / 0.323
``clk_fabric``  top's own      110     1.330 / 0.551  1.342 / 0.556  1.375 / 0.569  0.045 / 0.018
==============  =============  ======  =============  =============  =============  =============

In capture and shift (identical figures), in ns. Each partition domain
also clocks that partition's four bypass registers in the top, and the
fabric rows are the AHB slave's registers behind the fabric mux:

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    top's own      12     0.397 / 0.171  0.407 / 0.175  0.412 / 0.177  0.014 / 0.007
``scan_top``    top's own      3,828  6.277 / 2.741  6.425 / 2.811  6.595 / 2.884  0.318 / 0.143
``scan_top``    fabric         110    6.385 / 2.770  6.397 / 2.775  6.430 / 2.788  0.045 / 0.018
``scan_top``    pin registers  96     6.277 / 2.744  6.433 / 2.811  6.509 / 2.839  0.232 / 0.095
``scan_top``    SRAM pins      4      5.995 / 2.619  6.030 / 2.630  6.066 / 2.642  0.071 / 0.023
``scan_part0``  partition 0    3,806  6.142 / 2.674  6.377 / 2.793  6.543 / 2.907  0.401 / 0.233
``scan_part0``  bypass         4      6.262 / 2.735  6.262 / 2.735  6.262 / 2.735  0.000 / 0.000
``scan_part1``  partition 1    3,806  6.126 / 2.688  6.361 / 2.807  6.527 / 2.921  0.401 / 0.233
``scan_part1``  bypass         4      6.493 / 2.823  6.493 / 2.823  6.493 / 2.823  0.000 / 0.000
``scan_part2``  partition 2    3,806  6.130 / 2.690  6.365 / 2.809  6.531 / 2.923  0.401 / 0.233
``scan_part2``  bypass         4      6.438 / 2.801  6.438 / 2.801  6.438 / 2.801  0.001 / 0.001
``scan_part3``  partition 3    3,806  6.102 / 2.672  6.337 / 2.791  6.503 / 2.905  0.401 / 0.233
``scan_part3``  bypass         4      6.306 / 2.747  6.306 / 2.747  6.306 / 2.747  0.000 / 0.000
==============  =============  =====  =============  =============  =============  =============

Against release 1.2 (runs part-19 and top-31) at slow: ``clk_fabric``'s
skew over its 110 registers fell from 0.524 to 0.045 ns (0.224 to
0.018 ns at fast), and its farthest register from 0.420 to 0.033 ns from
the mean. ``scan_top``'s skew over the top's registers fell from 0.774 to
0.318 ns (0.372 to 0.143 ns at fast), its farthest register from 0.579 to
0.170 ns, and the fabric's mean lies 0.029 ns from the other top
registers' mean on ``scan_top`` (0.164 ns in release 1.2). ``clk_fabric``'s
mean moved from 1.244 to 1.342 ns (fast 0.514 to 0.556 ns), since its
ungated registers now wait behind five balance buffers for its gated
ones. ``clk_sample``'s figures moved by 0.03 ns at most: 0.318 ns over the
top's registers (1.2: 0.346), 0.443 ns over the block (0.453), partition
means 0.041 ns apart (0.044) and the top within 0.026 / 0.028 ns of each
at slow / fast (0.027 / 0.017); the cause of the 0.011 ns rise at fast
was not looked into. In capture each
domain's partition register mean lies within 0.088 ns (0.020 ns at fast)
of ``scan_top``'s top register mean (0.096 / 0.025 ns). Every bound of the
plan is met at both corners.

The top's clock network, from the walk of each clock in the sign-off's
power table (typical corner, workload window), has 1,932 cells and takes
16.53 mW (1.2: 1,921 cells, 16.50 mW): ``clk_fabric`` 46 buffers where it
had 34 (0.18 mW, 1.2: 0.15 mW), ``clk_sample`` 1,480 buffers, 288
inverters, 58 gates and 5 muxes to 3,754 sinks (15.82 mW), each partition
domain 29 to 30 buffers (0.71 to 0.73 mW).

Release 1.2 (runs part-19 and top-31)
--------------------------------------

These are the final runs of release 1.2, from the clean ``make signoff``
of commit ``c679490`` (``build/own/clock_tree``), whose top was built by
the new structure (``runs/prml_clock_structure.rst``). The tables were
written by ``scripts/clock_tables.py`` from the script's table.

The partition read alone, every mode, in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  all        3,806  1.466 / 0.627  1.696 / 0.745  1.861 / 0.858  0.395 / 0.231
``clk``  SRAM pins  5      1.619 / 0.699  1.812 / 0.797  1.916 / 0.849  0.297 / 0.150
=======  =========  =====  =============  =============  =============  =============

The top in the flat view, func and bist (identical figures), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            18,958  4.036 / 1.760  4.292 / 1.885  4.489 / 2.007  0.453 / 0.247
``clk_sample``  top's own      3,734   4.143 / 1.799  4.298 / 1.876  4.489 / 1.966  0.346 / 0.167
``clk_sample``  partition 0    3,806   4.080 / 1.765  4.315 / 1.884  4.481 / 1.997  0.401 / 0.233
``clk_sample``  partition 1    3,806   4.059 / 1.774  4.294 / 1.893  4.460 / 2.007  0.401 / 0.233
``clk_sample``  partition 2    3,806   4.047 / 1.771  4.282 / 1.891  4.448 / 2.004  0.401 / 0.233
``clk_sample``  partition 3    3,806   4.036 / 1.760  4.271 / 1.879  4.437 / 1.993  0.401 / 0.233
``clk_sample``  pin registers  96      4.144 / 1.807  4.301 / 1.874  4.379 / 1.909  0.235 / 0.102
``clk_sample``  bypass         16      4.205 / 1.827  4.305 / 1.864  4.427 / 1.911  0.222 / 0.085
``clk_sample``  SRAM pins      24      3.863 / 1.679  4.318 / 1.897  4.530 / 1.996  0.667 / 0.317
``clk_fabric``  top's own      110     0.824 / 0.334  1.244 / 0.514  1.348 / 0.558  0.524 / 0.224
==============  =============  ======  =============  =============  =============  =============

In capture and shift (identical figures), in ns. Each partition domain
also clocks that partition's four bypass registers in the top:

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    top's own      12     0.398 / 0.171  0.407 / 0.175  0.412 / 0.177  0.014 / 0.006
``scan_top``    top's own      3,828  5.856 / 2.539  6.435 / 2.818  6.631 / 2.911  0.774 / 0.372
``scan_top``    pin registers  96     6.286 / 2.752  6.443 / 2.819  6.521 / 2.854  0.235 / 0.102
``scan_top``    SRAM pins      4      6.005 / 2.623  6.041 / 2.638  6.076 / 2.652  0.071 / 0.029
``scan_part0``  partition 0    3,806  6.146 / 2.678  6.381 / 2.797  6.546 / 2.911  0.401 / 0.233
``scan_part0``  bypass         4      6.271 / 2.740  6.271 / 2.740  6.271 / 2.741  0.000 / 0.000
``scan_part1``  partition 1    3,806  6.125 / 2.688  6.360 / 2.807  6.526 / 2.920  0.401 / 0.233
``scan_part1``  bypass         4      6.493 / 2.825  6.493 / 2.825  6.493 / 2.825  0.000 / 0.000
``scan_part2``  partition 2    3,806  6.116 / 2.686  6.351 / 2.805  6.517 / 2.919  0.401 / 0.233
``scan_part2``  bypass         4      6.430 / 2.800  6.430 / 2.801  6.430 / 2.801  0.001 / 0.001
``scan_part3``  partition 3    3,806  6.103 / 2.674  6.339 / 2.793  6.504 / 2.907  0.401 / 0.233
``scan_part3``  bypass         4      6.293 / 2.744  6.294 / 2.744  6.294 / 2.744  0.000 / 0.000
==============  =============  =====  =============  =============  =============  =============

Against release 1.1 (runs part-15 and top-27) at slow: the ``clk_sample``
skew over the top's registers fell from 1.583 to 0.346 ns (0.638 to
0.167 ns at fast), the farthest top register from 1.244 to 0.191 ns from
the mean, and over the whole block from 1.583 to 0.453 ns; the
partitions' register means lie within 0.044 ns (0.014 ns at fast) of
each other and the top's within 0.027 ns (0.017 ns) of each; the top's
mean moved from 4.038 to 4.298 ns (fast 1.776 to 1.876 ns), 0.24 ns
later, since the partitions' 1.4 ns behind their pins sets the top delay
(the plan's aim was 4.26 / 2.16 ns at the tree step). In capture each
domain's partition register mean lies within 0.096 ns (0.025 ns at fast)
of ``scan_top``'s top register mean, against 0.986 ns in release 1.1.
``scan_top``'s skew over the top's registers is 0.774 ns (bound 0.50):
its earliest registers are the fabric tree's ungated ones
(``u_ahb.hreadyout``, ``u_ahb.settle``, the acknowledge and reject
synchronizers), 0.579 ns before its mean, where the latest
(``u_deskew.track[4].start``) lie 0.196 ns after it. The fabric tree is the tree builder's,
built per net (the fabric mux's net and each gate's net apart), and
nothing balances its gated branch against its ungated one: ``clk_fabric``
itself spreads 0.524 ns over its 110 registers (release 1.1: 0.095 ns).
The bound is listed in ``signoff/pending``.

The top's clock network, from the walk of each clock in the sign-off's
power table (typical corner, workload window), has 1,921 cells and takes
16.50 mW (1.1: 1,744 cells, 15.30 mW; 1.0: 1,661, 13.92 mW):
``clk_sample`` 1,480 buffers, 288 inverters, 58 gates and 5 muxes to
3,754 sinks (15.82 mW); ``clk_fabric`` 34 buffers (0.15 mW); each
partition domain 29 to 30 buffers (0.71 to 0.73 mW). The walk of
``scan_top`` meets 1,417 buffers, 293 inverters and 61 gates, most of
them the ``clk_sample`` tree behind the clock muxes (13.08 mW in the
functional workload window, not a shift figure).

Release 1.1 (runs part-15 and top-27)
--------------------------------------

These are the final runs of release 1.1, from the clean ``make signoff``
of commit ``e2d0e91`` (``build/own/clock_tree``). The sections after this
one are of the earlier runs part-11 and top-14b, measured the same way.

The partition read alone gives the same figures in all four modes, as in
release 1.0 (its database is identical to run part-12's), in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  flops      3,806  1.466 / 0.627  1.696 / 0.745  1.861 / 0.858  0.395 / 0.231
``clk``  SRAM pins  5      1.619 / 0.699  1.812 / 0.797  1.916 / 0.849  0.297 / 0.150
=======  =========  =====  =============  =============  =============  =============

The top in the flat view, func and bist (identical figures), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            18,958  3.699 / 1.626  4.068 / 1.781  5.282 / 2.267  1.583 / 0.642
``clk_sample``  top's own      3,734   3.699 / 1.630  4.038 / 1.776  5.282 / 2.267  1.583 / 0.638
``clk_sample``  partition 0    3,806   3.883 / 1.662  4.114 / 1.780  4.279 / 1.893  0.395 / 0.232
``clk_sample``  partition 1    3,806   3.861 / 1.684  4.096 / 1.804  4.263 / 1.918  0.402 / 0.233
``clk_sample``  partition 2    3,806   3.760 / 1.626  3.993 / 1.745  4.159 / 1.859  0.399 / 0.233
``clk_sample``  partition 3    3,806   3.869 / 1.681  4.099 / 1.798  4.264 / 1.912  0.395 / 0.231
``clk_sample``  pin registers  96      3.913 / 1.739  4.078 / 1.806  4.179 / 1.852  0.266 / 0.113
``clk_sample``  bypass         16      3.900 / 1.705  4.091 / 1.790  4.351 / 1.893  0.451 / 0.188
``clk_sample``  SRAM pins      24      3.760 / 1.672  4.119 / 1.806  4.333 / 1.906  0.573 / 0.234
``clk_fabric``  top's own      110     1.196 / 0.497  1.256 / 0.527  1.291 / 0.541  0.095 / 0.045
==============  =============  ======  =============  =============  =============  =============

In capture and shift (identical figures), in ns:

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    its own        12     0.396 / 0.167  0.401 / 0.169  0.422 / 0.176  0.026 / 0.009
``scan_top``    top's own      3,828  4.167 / 1.762  4.514 / 1.910  5.751 / 2.400  1.583 / 0.638
``scan_top``    pin registers  96     4.382 / 1.871  4.547 / 1.938  4.647 / 1.984  0.266 / 0.113
``scan_top``    SRAM pins      4      4.229 / 1.804  4.236 / 1.805  4.242 / 1.805  0.013 / 0.001
``scan_part0``  all            3,810  5.192 / 2.130  5.423 / 2.248  5.588 / 2.362  0.395 / 0.232
``scan_part0``  bypass         4      5.209 / 2.173  5.209 / 2.174  5.210 / 2.174  0.001 / 0.001
``scan_part1``  all            3,810  4.215 / 1.766  4.451 / 1.886  4.705 / 1.999  0.490 / 0.233
``scan_part1``  bypass         4      4.704 / 1.973  4.705 / 1.974  4.705 / 1.975  0.001 / 0.001
``scan_part2``  all            3,810  3.482 / 1.471  3.715 / 1.590  3.880 / 1.704  0.399 / 0.233
``scan_part2``  bypass         4      3.804 / 1.621  3.805 / 1.622  3.806 / 1.622  0.002 / 0.001
``scan_part3``  all            3,810  3.297 / 1.357  3.528 / 1.475  3.693 / 1.588  0.395 / 0.231
``scan_part3``  bypass         4      3.457 / 1.462  3.458 / 1.462  3.459 / 1.463  0.002 / 0.001
==============  =============  =====  =============  =============  =============  =============

Against release 1.0 (runs part-12 and top-18) at slow: the ``clk_sample``
skew over the top's registers fell from 1.693 to 1.583 ns and over the
whole block from 1.836 to 1.583 ns; the partitions' register means,
0.339 ns apart in 1.0, lie within 0.121 ns (0.059 ns at fast); the top's
mean moved from 4.059 to 4.038 ns (fast 1.761 to 1.776 ns). The
``scan_top`` skew rose from 1.274 to 1.583 ns, since in test mode the top's
registers take the same leaves as ``clk_sample``. Each domain clock's
bypass registers lie from its partition's register mean by -0.214,
+0.254, +0.090 and -0.070 ns at slow (``scan_part0`` to ``scan_part3``),
and -0.074, +0.088, +0.032 and -0.013 ns at fast, reported without a
bound. The bounds that these miss are listed in
``signoff/pending``; the causes are in ``runs/prml_clock_trees.rst``.

The top's clock network, from the walk of each clock in the sign-off's
power table (typical corner, workload window), has 1,744 cells and takes
15.30 mW (1.0: 1,661 cells, 13.92 mW): ``clk_sample`` 1,376 buffers, 189
inverters, 58 gates and 5 muxes to 3,754 sinks (14.95 mW);
``clk_fabric`` 40 buffers (0.26 mW); each partition domain 27 to 39
buffers (0.51 to 0.54 mW). The walk of ``scan_top`` meets 1,322 buffers,
194 inverters and 61 gates, most of them the ``clk_sample`` tree behind
the clock muxes, whose power in the workload window is 12.48 mW; the
power table is the functional workload's, so these are not shift
figures.

Partition
---------

The partition has one clock, ``clk``, and the same tree in every mode, so
all four modes give the same figures (run part-11).

======  =====  =========  ========  =========  ========  =========
corner  group  registers  min (ns)  mean (ns)  max (ns)  skew (ns)
======  =====  =========  ========  =========  ========  =========
slow    flops  3,806      1.569     1.699      1.918     0.349
slow    SRAM   5 pins     1.703     1.890      2.113     0.410
fast    flops  3,806      0.679     0.750      0.893     0.214
fast    SRAM   5 pins     0.737     0.838      0.921     0.184
======  =====  =========  ========  =========  ========  =========

The mean and the skew of the flops agree with the sign-off's own figures
for run part-11 (``clock_latency_ns`` 1.699, ``clock_skew_ns`` 0.349).

Top, flat view
--------------

In func and bist (identical figures, runs part-11 and top-14b), in ns:

===========  ===============  =========  =============  =============  =============  =============
clock        registers        count      min            mean           max            skew
                                         slow / fast    slow / fast    slow / fast    slow / fast
===========  ===============  =========  =============  =============  =============  =============
clk_sample   all              18,875     3.374 / 1.503  3.773 / 1.681  4.693 / 2.034  1.319 / 0.530
clk_sample   top's own        3,651      3.609 / 1.597  4.233 / 1.845  4.693 / 2.034  1.084 / 0.437
clk_sample   partition 0      3,806      3.374 / 1.503  3.511 / 1.576  3.732 / 1.719  0.358 / 0.216
clk_sample   partition 1      3,806      3.635 / 1.607  3.772 / 1.679  3.993 / 1.823  0.358 / 0.216
clk_sample   partition 2      3,806      3.544 / 1.577  3.680 / 1.649  3.901 / 1.792  0.358 / 0.216
clk_sample   partition 3      3,806      3.550 / 1.589  3.687 / 1.662  3.907 / 1.806  0.357 / 0.217
clk_sample   pin registers    96         4.015 / 1.758  4.141 / 1.816  4.631 / 2.020  0.616 / 0.262
clk_sample   SRAM pins        24         3.508 / 1.561  3.882 / 1.735  4.179 / 1.849  0.672 / 0.288
clk_fabric   top's own        110        1.301 / 0.543  1.321 / 0.552  1.335 / 0.559  0.034 / 0.017
===========  ===============  =========  =============  =============  =============  =============

In capture and shift (identical figures), in ns. Each partition domain
also clocks that partition's four bypass registers in the top:

===========  ===============  =========  =============  =============  =============  =============
clock        registers        count      min            mean           max            skew
                                         slow / fast    slow / fast    slow / fast    slow / fast
===========  ===============  =========  =============  =============  =============  =============
clk_scan     top's own        12         0.416 / 0.172  0.419 / 0.174  0.428 / 0.178  0.012 / 0.006
scan_top     top's own        3,745      4.054 / 1.700  4.279 / 1.801  4.732 / 1.988  0.678 / 0.288
scan_top     pin registers    96         4.054 / 1.713  4.181 / 1.770  4.670 / 1.974  0.616 / 0.262
scan_part0   all              3,810      4.542 / 1.956  4.679 / 2.028  4.900 / 2.172  0.358 / 0.216
scan_part0   bypass           4          4.777 / 2.049  4.778 / 2.050  4.778 / 2.050  0.001 / 0.001
scan_part1   all              3,810      4.081 / 1.749  4.218 / 1.822  4.645 / 1.985  0.565 / 0.236
scan_part1   bypass           4          4.643 / 1.983  4.644 / 1.984  4.645 / 1.985  0.002 / 0.001
scan_part2   all              3,810      3.400 / 1.463  3.537 / 1.535  3.844 / 1.678  0.444 / 0.216
scan_part2   bypass           4          3.842 / 1.647  3.843 / 1.648  3.844 / 1.648  0.002 / 0.001
scan_part3   all              3,810      3.058 / 1.298  3.195 / 1.372  3.625 / 1.541  0.567 / 0.242
scan_part3   bypass           4          3.624 / 1.540  3.624 / 1.540  3.625 / 1.541  0.001 / 0.001
===========  ===============  =========  =============  =============  =============  =============

The top's own means agree with the top's sign-off (run top-14b: 4.233 ns
for ``clk_sample`` and 1.321 ns for ``clk_fabric`` at slow, 4.279 ns for
``scan_top``). For a partition domain the sign-off sees only the bypass
registers, and its 4.778 ns for ``scan_part0`` at slow lies 0.10 ns after
the mean of the partition's own 3,806 flops.

Sample input hold
-----------------

In the flat view the sample clock's mean lies at 1.681 ns at the fast
corner, pulled early by the partitions' flops (1.576 to 1.679 ns), while
the top's own flops average 1.845 ns. The pin registers average 1.816 ns
and reach 2.020 ns. The budgets of the sample inputs take the register
nearest the mean as their reference pin, so the flat hold check of
``servo_bin[5]`` reads::

     1.596    1.596   clock network delay (propagated)
     0.000    1.596 v input external delay
    ...
     1.888    1.888   clock network delay (propagated)
    -0.051   slack (VIOLATED)

The 0.292 ns between the two clocks has two parts. Our script measures
the pin register ``servo_bin_q[5]`` at 1.798 ns and the reference, a flop
of partition 1's LMS, at 1.681 ns, so the register lies 0.117 ns after the
reference. The report's times are these with the late and the early
derate, which add 0.175 ns more. The early 0.95 applies to the whole of
the reference's clock path and the late 1.05 to the whole of the pin
register's, and the reference's path enters as an input delay, which
earns no common-path credit. A pin register therefore needs hold margin
for its own offset from the flat mean (up to 0.339 ns) plus about 5% of
both insertion delays. The top's own sign-off counts from its own mean of
1.845 ns, after the pin registers' 1.816 ns, and it passes.

Partition setup
---------------

The five worst setup paths at slow in func (``setup.rpt`` of run part-11)
all start at ``detector[1].channel_unit.acs.add_compare_select[7].metric[2]``
and end in the best-state tree of channel 1. Their capture registers are
clocked later than the launch register, so the skew adds margin rather
than costing it:

==================  ======  ===========  ============  ======  =========  =========
endpoint            slack   launch (ns)  capture (ns)  CRPR    skew term  nominal
                    (ns)    late         early                 (ns)       skew (ns)
==================  ======  ===========  ============  ======  =========  =========
high_metric[4]      0.043   1.810        1.789         0.101   +0.080     +0.160
high_metric[0]      0.065   1.810        1.788         0.101   +0.080     +0.159
high_metric[6]      0.073   1.810        1.790         0.101   +0.081     +0.161
high_state[0]       0.077   1.810        1.784         0.101   +0.075     +0.155
high_metric[7]      0.080   1.810        1.778         0.077   +0.045     +0.148
==================  ======  ===========  ============  ======  =========  =========

The skew term is the capture arrival less the launch arrival plus the
reconvergence credit, as the timer counts it. The nominal skew takes the
derates out (launch over 1.05, capture over 0.95). The tree clocks the
best-state registers about 0.16 ns after the metric register, and the
derates on the six buffers of each branch below the common point take back
half of that. With equal clock arrivals the worst path would miss by about
0.036 ns.

Not measured
------------

The typical corner and the clock slew were not measured. The partition's
own figures come from the partition alone, with its ``clk`` port driven as
its constraints say. In the flat view each copy is driven by its clock mux
instead, and its skew reads 0.358 ns at slow against 0.349 ns alone.
