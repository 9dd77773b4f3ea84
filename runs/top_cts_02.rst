Top clock tree 02: trunks on the routed channel's views
=======================================================

The trunks of ``flow/scripts/top_pre_cts.tcl`` were built for the first time
on views with a tree (``READY`` present), on placements top_place_13
(run top_cts_03) and top_place_14 (run top_cts_04). The partition's slow view
gives 1.513 to 2.024 ns from its ``clk_core`` pin to its registers.

Faults found on the way
-----------------------

* With the views' latency, the tree builder split ``u_channel0``'s pin from
  the top's own ``clk_core`` registers on the shared tap by cloning the tap's
  driver onto the held trunk, and stopped (``ODB-0373``). The registers now
  have roots of their own, ``sg13g2_buf_8`` beside the taps on the same trunk
  nodes, each taking the registers nearest its tap.
* Adding a delay cell ahead of a held trunk buffer stopped on ``ODB-0370``.
  ``delay_ahead`` in ``flow/scripts/top_cts.tcl`` now frees the buffer and its
  input net while it moves the pin.
* ``global_connect`` passes over cells that are held untouched
  (``ODB-0383``), so the trunk buffers had no supply connection. They are now
  connected before they are held.
* Repair cloned the registers' root buffer onto the root net, ahead of its
  delay cells, which undid the balancing. The delay cells and root buffers
  are now held after balancing.
* With ``scan_en`` free, the functional clocks timed the shift path where
  chain 8 changes tree against the ``clk_smp`` period, and setup repair
  chased a -3.6 ns miss into the ``clk_smp`` reset synchronizer. Setup into
  ``SCD`` is now dropped in ``flow/corr_top/scan_free.sdc``, which only the
  flow reads. Hold on the shift paths is still repaired.

In run top_cts_03 the top's 24 ``clk_core`` registers hung on one root at
the SW corner, whose tree reached the ``channel_port`` registers under
``u_channel3`` 3.3 mm away. The lockup latch of chain 8 was clocked from the
root with the dividers. ``scripts/timing_checks.py`` read a ``clk_core``
insertion of 6.976 ns and a skew of 6.487 ns at slow, between that tree's
far end and the latch. In run top_cts_04 the registers hang on three roots
beside the partition taps (the fourth had no register and is removed), and
the latch stays on the tree. Hold repair pads the shift path from the
dividers into it.

The flow session of run top_cts_04 read::

    [INFO FLW-0972] clk_core trunk at y = 439.0 um to 4 partition pins, 24 registers on 3 roots of their own
    [INFO FLW-0966] Partition registers on clk_core at 3.310 ns (slow), 1.768 ns of it inside
    [INFO FLW-0967] clk_half registers at 3.481 ns and partition registers at 3.310 ns (slow) after 1 delay cells
    [INFO FLW-0975] clk_core registers at 3.263 ns (slow) after 3 delay cells at each root
    [INFO FLW-0970] clk_smp registers at 3.614 ns (slow) after 1 delay cells at its root
    [INFO RSZ-0032] Inserted 754 hold buffers.
    worst slack max -0.035
    tns max -0.036
    worst slack min -1.422

The hold figure is the session's with both corners loaded, where a divided
clock takes the slow corner's latency up to its divider at the fast corner
as well. Flat timing one corner a session, below, finds no hold miss.

Clock figures
-------------

``python3 scripts/timing_checks.py --modes func --reports
alignment,clocks,crossing,flat --database corr_top=<4_cts.odb>`` with the
routed channel at 6_final and the top's wires estimated from placement on
the platform's clock wire:

======= ========== ============== ============== ============== ==============
Corner  Clock      Insertion 03   Skew 03        Insertion 04   Skew 04
======= ========== ============== ============== ============== ==============
slow    clk_core   6.976          6.487          3.181          0.550
slow    clk_half   4.314          1.123          3.787          1.098
slow    clk_smp    4.372          0.058          4.744          0.066
slow    clk_fab    1.531          0.078          1.528          0.039
fast    clk_core   3.091          2.903          1.419          0.225
fast    clk_half   2.033          0.677          1.821          0.659
fast    clk_smp    1.825          0.060          1.935          0.066
fast    clk_fab    0.886          0.078          0.869          0.052
======= ========== ============== ============== ============== ==============

======= ========== ============== ==============
Corner  Clock      Alignment 03   Alignment 04
======= ========== ============== ==============
slow    clk_half   -3.307         +0.552
slow    clk_smp    -2.635         +1.723
fast    clk_half   -1.467         +0.251
fast    clk_smp    -1.298         +0.529
======= ========== ============== ==============

=========================== ==================== ====================
Flat timing, func mode      top_cts_03           top_cts_04
=========================== ==================== ====================
slow setup                  -1.730 (251 ends)    -0.089 (2 ends)
slow hold                   +0.102               +0.102
fast setup                  +0.820               +1.944
fast hold                   +0.024               +0.034
crossings (setup and hold)  1 of 12 fail         all pass
=========================== ==================== ====================

The limits are 5.1 ns of insertion and 0.7 ns of skew and alignment. Run
top_cts_04 meets insertion in every domain, and skew in every domain but
``clk_half`` at slow (1.098 ns). Its ``clk_half`` taps carry 1,020 to 1,761
sinks, so their trees differ in depth, and nothing balances them against each
other yet. ``clk_smp`` fails alignment at slow by 1.0 ns. Its tree runs from
the SW corner to the sample registers under all four partitions, and the
delay cell at its root was sized in the flow, which estimates clock wires on
Metal5, while the check estimates them on the platform's clock wire. The
``clk_core`` register tree before the fix showed the same spread of model
against model. The routed database's extraction settles both.

Not checked
-----------

Nothing here is routed, and every clock figure rests on estimated wires. The
shift mode was not timed. The per-tap balance of ``clk_half`` and the
``clk_smp`` alignment at slow are open.

The runs were made with::

    make top-cts NUM_CORES=8
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_top/config.mk \
      WORK_HOME=<work folder> PARTITION_VIEWS=build/flow/views NUM_CORES=8 cts
    python3 scripts/timing_checks.py --modes func --reports alignment,clocks,crossing,flat \
      --database corr_top=<work folder>/results/ihp-sg13g2/corr_top/base/4_cts.odb --jobs 2
