Synthesis buffers of the 1.1 RTL: the wire-load step in ABC
============================================================

The 1.1 RTL differs from the 1.0 RTL in one condition of ``pkt_up.sv``
(``send_ack``), yet its ``synth_cells.txt`` reads 7,778 buffers against 3,150,
with 28,188 and 28,288 logic cells. The release 1.1 record left this untraced.
Both syntheses were repeated from flow/synth.tcl at 7.30 ns in a build folder
of their own, and their netlists are byte-equal to those of the main build.
The 1.1 netlist of the speed grade at 6.66 ns is byte-equal to the one at
7.30 ns.

Cause
-----

ABC receives 19,683 gates from the 1.0 RTL and 19,681 from the 1.1 RTL. The
platform's ``abc_area.script`` runs ``stime``, ``buffer``, ``upsize`` and
``dnsize`` with ``-c``, which turns on wire loads. ABC then takes the
wire-load model from the Liberty's ``wire_load_selection`` table by the area
of its mapped logic. The slow Liberty steps from ``30k`` to ``50k`` at
190,512 um², and the two mappings land 714 um² apart on either side of it.
The ``stime`` lines of the two synthesis logs:

.. code-block:: text

   1.0  ABC: WireLoad = "30k"  Gates =  20935 ( 11.2 %)   Cap = 18.5 ff  Area =   189907.31  Delay = 37605.53 ps
   1.1  ABC: WireLoad = "50k"  Gates =  20835 ( 11.3 %)   Cap = 37.2 ff  Area =   190621.31  Delay = 69884.12 ps

The ``50k`` model has 0.0005 pF a micron against 0.0003 and longer nets (170
against 105 um at five loads), so a net of five loads carries about 2.7 times
the wire capacitance. ``buffer -c`` then buffers far more nets. The model
alone sets the count. ABC was run by hand on the two dumped inputs with
copies of the Liberty that name one model as the default (an experiment
only). The 1.0 logic then got 7,371 buffers under ``50k`` and the 1.1 logic
2,826 under ``30k``, against 2,850 and 7,478 in the flow. The other 300
buffers of each netlist come from ``insbuf`` (7,478 after ``abc`` and 7,778
after ``insbuf`` in a count of the 1.1 run), one for each data, keep and
``scan_out`` port bit whose net also feeds logic or a tie cell.

In the 1.1 netlist 5,703 nets carry buffers, against 1,807. Of the 4,628
extra buffers, about 3,550 sit on nets of two or three sinks, nearly all as
one ``sg13g2_buf_1``, and about 2,880 of these between a flop and its loads
(``u_reasm.release_q[16]`` drives only a buffer, which drives its loads).
Buffers under flop outputs rise from 1,022 to 4,142. The large nets get
deeper trees too (the 4,697-sink net has 21 buffers against 16, and chains
reach 13 buffers against 10). Constant nets take no part.

The ``-D`` of the ``abc`` call does not reach ABC. Yosys puts the delay
target only in place of ``{D}`` in its default scripts (``yosys -h abc``), and
the ``abc.script`` that it writes here only sources the platform file. This
is why the netlists at 7.30 and 6.66 ns are equal, and ABC maps the speed
grade without its period.

Placement
---------

The floorplan stage removes every synthesis buffer, and the two netlists
then differ by 100 instances and 1,417 um² (macros included):

.. code-block:: text

   1.0  [INFO RSZ-0026] Removed 3150 buffers.   Total instances area: 1685542.892 um^2
   1.1  [INFO RSZ-0026] Removed 7778 buffers.   Total instances area: 1686959.938 um^2

Placed with the released flow at 7.30 ns, the 1.1 RTL ends with 6,425
buffers against 6,436 for the 1.0 RTL in the main build, so the difference
does not reach placement. It only enlarges the synthesized area that
``synth_stat.txt`` reports (1,770,521 against 1,727,328 um²).

Proposal for the speed grade
----------------------------

The grade's synthesis would run the steps of the platform script without
wire loads, in ``grade150/flow/synth.tcl`` as a file of its own. The released
revisions keep flow/synth.tcl. The changed call:

.. code-block:: tcl

   abc -script "+strash;dch;map,-B,0.9;topo;stime;buffer;upsize;dnsize" -liberty $cell_lib {*}$dont_use \
     -constr $constraints

The dead ``-D`` is dropped. The count no longer depends on which side of the
step the logic lands, with 1,844 buffers for the 1.0 RTL and 1,850 for the
1.1 RTL, and the cells without buffers are unchanged (33,629 and 33,529).
The grade was placed with each synthesis script from the same 1.1 sources
and constraints, one thread each. The run with flow/synth.tcl gave the same
placed counts and area as the main build's grade run on 8 threads.

.. list-table::
   :header-rows: 1

   * -
     - 1.0, 7.30 ns (main build)
     - 1.1, 7.30 ns
     - grade, flow/synth.tcl
     - grade, no wire loads
   * - synthesized buffers
     - 3,150
     - 7,778
     - 7,778
     - 1,850
   * - synthesized cells
     - 36,779
     - 41,307
     - 41,307
     - 35,379
   * - instance area after buffer removal (um²)
     - 1,685,543
     - 1,686,960
     - 1,686,960
     - 1,685,815
   * - placed cells
     - 35,585
     - 35,457
     - 36,259
     - 36,197
   * - placed buffers
     - 6,436
     - 6,425
     - 7,227
     - 7,148
   * - placed cell area (um²)
     - 710,568
     - 712,522
     - 723,494
     - 720,819
   * - setup worst slack, placed (ns)
     - +0.27
     - +0.30
     - +0.03
     - +0.24
   * - hold worst slack, not repaired (ns)
     - -0.67
     - -0.67
     - -0.69
     - -0.69

The slacks are those the place stage reports on placement parasitics with
ideal clocks, at 7.30 ns for the first two columns and 6.66 ns for the last
two.

What was not checked
--------------------

The proposal went through placement only. Clock tree, routing, hold repair
and sign-off were not run on it, nor was its netlist checked for
equivalence. Each setting was placed once, so the 0.21 ns of setup slack may
come from placement alone. Without wire loads ABC sizes every gate for pin
loads only, and whether placement repair makes up for that on the critical
paths was not traced path by path. That ABC picks the model by mapped area
is read from its ``stime`` lines and the experiment above, not from its
source. The replay window sweep saw a similar jump (3,102 buffers at window
16 against 7,962 at 32) and was not repeated.
