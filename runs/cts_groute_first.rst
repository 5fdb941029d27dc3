First clock tree and global route
=================================

The clock tree and global route stages ran for the first time on the placed
trial database (RTL of commit ``d3e3aaa``, ``REPLAY_WINDOW`` = 16, 2,750 x
1,375 um), by hand with the commands of the ``cts`` and ``groute`` make
targets, on 8 threads.

Clock tree
----------

The tree uses clusters of at most 8 sinks and a buffer every 100 um. The
stock tree clocked the SRAMs 0.171 ns late, because it added 168 delay
buffers to balance them against the registers. After the tree, each SRAM
clock pin (23 pins: the two-port macros have two) is moved up its own branch
to the deepest net that the clock reaches at least 0.75 ns before the
register mean, and the delay buffers left without loads (76) are removed.
The func SDC is then read again, so the port budgets follow the tree, and
setup and hold are repaired at both corners with a margin of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register mean arrival, ``clk_core`` (ns)
     - 3.369
     - 1.799
   * - register arrival spread, ``clk_core`` (ns)
     - 0.868
     - 0.599
   * - SRAM clock lead, mean over pins (ns)
     - 0.825 (0.61 at the latest pin)
     - 0.355
   * - setup WNS before and after repair (ns)
     - -0.26, +0.063
     - +1.844
   * - hold WNS before and after repair (ns)
     - -0.92, +0.063
     - +0.048

Hold repair added 804 buffers, 13,178 um2 or 1.67% of the standard-cell
area, inside the 10% limit. Cell area rose from 682,356 to 788,841 um2, with
about 1,836 clock buffers and 393 dummy loads. Run time 221 s.

The register spread of 0.87 ns comes from the 134 clock gates, which the
tree builder hung on the macro branch. It is likely to break sign-off's rule
for registers on port paths (300 ps, or 500 ps with macros), which was not
checked. The dummy loads can be dropped.

Global route
------------

Global routing stopped after 50 congestion passes with GRT-0116 and an
overflow of 4,169 (Metal2 859, Metal3 164, Metal4 2,385, Metal5 761), while
the overall usage was 20.8%, so the overflow lies in hot spots. A test that
stopped after 10 passes (overflow 3,245) read a setup WNS of -3.15 ns at the
slow corner, with the worst endpoints at the video 0 descriptor head, on
wires detoured around the congestion. Run time 1,223 s.

Next
----

The congestion is to be read from the congestion map before any setting is
changed: Metal4 around the SRAM channels and pin rows carries most of it.
Until global route has no overflow, detailed routing is not started. Not
run: detailed route, sign-off.
