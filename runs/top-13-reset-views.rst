top-13: reset paths as the partition's views read them
======================================================

Release 1.0 (run signoff-01) left one reset path over the top level's 5.0 ns
bound in flat timing, from ``core_rst_n`` into channel 2's sample and
handshake synchronizers (-0.050 ns), while the top level, which times the
partition by its views, read the same pins with +0.406 ns. This run found the
cause on all eight partition reset paths, made the bound hierarchical, and
compared both readings again. The readings are those of the project's own
scripts, ``flow/sorgue_iqe/reset_views.tcl`` (the top level's netlist and
parasitics, each partition by its slow view) and the reset section of
``flow/sorgue_iqe/flat_timing.tcl`` (both netlists and all parasitics), at the
slow corner.

Cause
-----

A timing model written on the built tree gives the check on an input pin as
the path from the pin to the register, plus the register's check, less the
clock's latency from the partition's clock pin to that register. The
partition's latency is about 1.0 ns on ``core_clk`` and 0.45 ns on
``sample_clk``. The reset bound is a ``set_max_delay -ignore_clock_latency``
at both levels, so flat timing adds no latency anywhere, while the top level
through the view took it off every reset check. On the layouts of release 1.0
with the views of release 1.0 the eight partition paths read 0.43 to 0.47 ns
short, and the partition's 1.5 ns inside channel 2 counted as about 1.0 ns::

    mode   port          check                      flat    views     diff      top  channel
    func   core_rst_n    u_channel2/core_rst_n    -0.050    0.406   -0.455    3.551    1.499
    func   core_rst_n    u_channel0/core_rst_n     1.049    1.517   -0.468    2.500    1.451
    func   core_rst_n    u_channel3/core_rst_n     2.433    2.863   -0.429    1.135    1.432
    func   sample_rst_n  u_channel2/sample_rst_n   2.579    3.035   -0.455    1.340    1.081

The bound also was not hierarchical: the top level bounded the whole path by
5.0 ns, and the partition its own part by 7.0 ns. Nothing held the top level's
part, and its net from the left edge to channel 2 had grown to 3.55 ns through
``sg13g2_buf_1`` and ``sg13g2_inv_1`` repair cells driving 0.11 to 0.15 pF
with slews of 0.7 to 0.9 ns, because no check saw it.

Fix
---

* The views take their reset checks from a second model of the same session,
  written on ideal clocks without uncertainty, named recovery and removal
  (``flow/lib/views.tcl``). With them, the same release 1.0 layouts read
  within 10 ps of flat timing on every one of the 17 reset checks, the top
  level's own synchronizers included, and the views read 9 to 10 ps the worse.
* The bound is shared out and written once in the specification (section
  Clocks, resets and modes): 5.0 ns in the functional mode, 3.0 ns of it for
  the top level up to a partition's reset pin and 2.0 ns for the partition,
  and 10.0 ns in shift, 3.0 ns and 7.0 ns. Each level's constraints hold its
  own part. The top level's flow holds its 3.0 ns at each partition pin by a
  bound of 3.0 ns plus the check that the view gives the pin at that stage.
* Flat timing now checks every release against the block's bound in both
  modes, the two parts, and the agreement of the ten worst functional paths
  with the reading through the views within 20 ps. It failed on release 1.0
  (the -0.050 ns path, the top level's 3.551 ns part and eight paths over
  20 ps apart).

Figures
-------

Working tree at commit e30e6d1, both levels rebuilt:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - rebuilt
   * - worst reset slack, functional mode, flat
     - -0.050 ns
     - +2.211 ns
   * - worst reset slack, shift, flat
     - +0.819 ns
     - +4.052 ns
   * - top level's part, ``core_rst_n`` to channel 2
     - 3.551 ns
     - 1.661 ns
   * - partition's part, worst, functional mode
     - 1.499 ns
     - 1.335 ns
   * - flat against views, ten worst paths
     - up to 0.468 ns apart
     - 0.010 ns apart

Run signoff-02 repeats these figures from a clean checkout. The views remain
models of the functional mode, so in shift only flat timing and the
partition's own constraints read the path inside a partition. The removal
checks are written the same way but no bound reads them, since the resets
have no hold relation to either clock.
