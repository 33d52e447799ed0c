Partition size at first synthesis
=================================

The first synthesis of ``prml_part`` decides how many channels a partition
carries. The requirements estimate 19,000 cells a partition, and we take 4
or 3 channels, whichever lands nearer that figure. We synthesized the
partition RTL as it stood with ``CHANNELS`` at 4 (its default) and at 3 (a
second flow variant with the top-level parameter set), both with ABC's area
script and clock gates in. Logic cells are the standard cells less the
mapper's buffers, which the floorplan removes, and less the three SRAMs.

From the two ``synth_stat.txt`` reports::

    CHANNELS=4   49052 cells   10920 sg13g2_buf_*   4519 sg13g2_dfrbpq_1   25 sg13g2_slgcp_1
                 Chip area for module '\prml_part': 877405.162400
    CHANNELS=3   38730 cells    8484 sg13g2_buf_*   3562 sg13g2_dfrbpq_1   23 sg13g2_slgcp_1
                 Chip area for module '\prml_part': 742047.142400

.. list-table::
   :header-rows: 1

   * - channels
     - logic cells
     - flops
     - cell area without buffers (um2)
     - distance from 19,000
   * - 4
     - 38,129
     - 4,519
     - about 533,000
     - 19,129
   * - 3
     - 30,243
     - 3,562
     - about 420,000
     - 11,243

Both are well over the estimate, and 3 channels come nearer, so the choice
is ``CHANNELS = 3`` (12 tracks, 12 bits a cycle). The first complete
placement of both levels (the strip study in the top's placement record)
still ran the 4-channel RTL. The RTL now defaults to 3 channels and the top
is built for 12 tracks, and the flow sizes the partition core from the
synthesized netlist at each run, so no flow setting changed with it.

A later synthesis of the revised 4-channel RTL gave 43,009 cells with 9,003
buffers (34,003 logic cells, 4,831 flops), and the 3-channel RTL as it now
stands gives 33,171 cells with 6,918 buffers (26,250 logic cells, 3,806
flops, 22 clock gates). The choice stands on those figures too.
