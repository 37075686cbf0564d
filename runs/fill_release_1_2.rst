Fill of release 1.2
===================

Release 1.2 adds metal and active fill to the GDS of both levels of release 1.1 and signs them off with the kit's density rules. The fill is a stage of its own after each level's GDS (``scripts/fill.py``, ``mk/fill.mk``), in the full flow (``make fill``) and in the release flow (``make eco-fill``). It writes the fill into the level's own top cell on the fill datatype (22) and leaves the database as it was. The top is streamed with the filled partition, so its plan counts the partition's fill. The figures below are from the fill reports (``reports/fill.rpt``) of the release 1.2 run, which the development runs gave byte for byte.

Density before fill
-------------------

The first measurement read the release 1.1 GDS of both levels against the kit's density rules (global, and in 800 um windows stepped by 400 um). No layer was over its maximum, so nothing in the layout had to change. The top's routing layers were far under the minimum of 35%, since the space beside the SRAMs and the rows of filler cells hold few wires, and Activ was short by 1.5%.

=========  ========  ==============  ===============  =============
Layer      Rule      ``txb``         worst window     ``upper_bank``
=========  ========  ==============  ===============  =============
Activ      35-55%    33.52%          28.72%           36.96%
GatPoly    >= 15%    24.30%          19.60%           20.22%
Metal1     35-60%    26.31%          14.34%           33.42%
Metal2     35-60%    21.20%          4.55%            35.54%
Metal3     35-60%    24.91%          3.42%            40.80%
Metal4     35-60%    23.92%          5.35%            40.16%
Metal5     35-60%    16.47%          3.53%            17.74%
TopMetal1  25-70%    49.12%          47.78%           49.64%
TopMetal2  25-70%    57.79%          56.31%           0.00%
=========  ========  ==============  ===============  =============

The top's figures count the partition in place. The partition draws no TopMetal2, because the top's mesh runs over it.

Plan
----

Active fill can go only where no cell lies: 0.28 mm2 of the top's 5.68 mm2, most of it in the die margin outside the rows and beside the macros. A first plan with a 5 um band at the outline and 1.1 um around every cell reached 35.06%, too near the limit. With the band at 2 um and the cells' own shapes as the only keep-out (NWell at 1.1 um, GatPoly and contacts at 1.2 um, Activ at 0.6 um), it reaches 35.90%.

In the partition, the first Metal1 plan kept 1.0 um to drawn metal and reached 33.99%, since only the channel and the strip west of the macros take Metal1 fill and the rows there hold only filler cells. Their rails stand 3.34 um apart. With 0.6 um kept to drawn Metal1 and rectangles of 4.0 x 1.6 um between the rails, Metal1 reaches 36.18%. The first plan also kept 2 um from every pin of every cell, which emptied the rows. It now keeps 2 um from the level's own pins only.

Each tile of 100 um is filled up to 40% with 4 um squares at 1.0 um from drawn metal, then 1.2 um squares at 0.6 um where the large ones leave room. A layer's tile aim is raised in steps of 5% until the level reaches 38% (36% for Activ). Fill keeps out of a 2 um band at the outline (4 um on TopMetal1 and TopMetal2), out of the partition and a band around it in the top, out of the SRAMs on Metal1 to Metal4 (the layers that their abstracts block), and 2 um from the level's pins.

After fill
----------

=========  =============  ===========  ===========  ===============  ===============  ===========
Layer      ``txb`` fill   fill mm2     global       worst window     ``upper_bank``   fill mm2
=========  =============  ===========  ===========  ===============  ===============  ===========
Activ      23,458         0.1351       35.90%       30.22%           38.43%           0.0186
GatPoly    none                        24.30%       19.60%           20.22%
Metal1     99,786         0.6825       38.33%       35.07%           36.18%           0.0349
Metal2     167,606        0.9717       38.31%       26.44%           38.72%           0.0402
Metal3     116,064        0.7976       38.95%       29.06%           42.61%           0.0229
Metal4     134,877        0.8882       39.56%       30.50%           45.06%           0.0620
Metal5     171,887        1.3353       39.98%       34.81%           38.21%           0.2589
TopMetal1  1              0.0001       49.13%       47.79%           49.67%           0.0004
TopMetal2  4              0.0002       57.79%       56.35%           0.00%            0
=========  =============  ===========  ===========  ===============  ===============  ===========

The best window after fill is 44.67% on the routing layers and 50.00% on TopMetal1, under every maximum. The worst windows of the top lie along its south edge between x = 400 and 1,600 um, where dense logic leaves little room between the wires of Metal2 to Metal4. TopMetal2 over the partition in place is 58.76%. In the release run the fill took 27 s for the partition and 82 s for the top on 8 threads.

.. image:: txb_fill_corner.png

The picture shows the top's south-west corner, 150 x 100 um (``make picture-fill``, ``scripts/gds_picture.py``): Metal5 fill in light purple over the rows, Activ fill in light green in the die margin, and Metal1 to Metal4 fill between the rails and wires.

Faults found on the way
-----------------------

The first sign-off of the filled partition failed DRC on four markers of ``M3Fil.b`` (fill to fill under 0.42 um). Each polygon of free space gets a raster of its own, so two squares of neighbouring polygons can meet at a corner. The fill now drops the later of any two shapes that come nearer than their spacing, and the next run was clean on every rule but ``TM2.c``.

``frozen`` would not run with release 1.1's DEF as its start, since it refuses a start that is the final database itself. The fill stage now writes the level's database again through the layout tool (``flow/fill_database.tcl``), unchanged, as its own. Sign-off compares that database with release 1.1's in every layer.

``TM2.c`` (global TopMetal2 at least 25%) fails on the partition alone, which draws no TopMetal2. The top's mesh over it, 12 um straps 8 um apart, leaves no room for fill of 5 um at 3 um spacing, and the sign-off command has no setting for a layer that a level above owns. The row stands in ``signoff/pending`` with its reason, and the top's density run, which reads the partition in place, covers that layer. The top's first run with the fill then failed LVS on one item:

.. code-block:: text

   ERROR lvs          13 of 14 items passed, 725 s
           error inside/upper_bank: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  drc          3 of 3 items passed, 3422 s

Sign-off takes the partition's layout as clean only from a run of it whose DRC and LVS both passed, and the partition's DRC is open on ``TM2.c``. A transistor-level netlist of the partition would carry its four SRAMs flat, and was not tried. The item stands as a second pending row. Both rows would close with the partition owning the TopMetal2 mesh over it, its straps and TopVia2 moved from the top's database into the partition's. That changes the database, the partition's abstract and the grid of both levels, and was left for a later release. Density was clean at the top in that run, on every rule, and the top's DRC with density took 57 minutes.

Timing with the fill
--------------------

The sign-off extraction reads the database, which has no fill. ``make fill-timing`` extracts each level twice with the flow's rules, without fill and with its metal fill drawn as wires of a ground net (``scripts/fill_parasitics.tcl``), and times both levels flat on each pair in every mode at the slow and fast corners (``scripts/fill_timing.tcl``, ``scripts/fill_timing_check.py``). Extraction then counts each wire's capacitance to the fill as capacitance to ground. Floating fill adds less, because its own capacitance to ground lies in series, so the figures bound the effect. The fill raised the partition's total wire capacitance from 47.8 to 51.4 pF.

.. code-block:: text

   mode         corner  setup without  with     change   hold without  with     change
   func         slow           0.8199   0.6884  -0.1315         0.2351   0.3028  +0.0677
   func         fast           3.1222   3.1034  -0.0188         0.0566   0.0727  +0.0161
   func_sw_off  slow           0.8199   0.6884  -0.1315         0.2310   0.3028  +0.0718
   func_sw_off  fast           3.1212   3.1194  -0.0018         0.0556   0.0722  +0.0166
   shift        slow          30.8581  30.8496  -0.0085         0.2351   0.3028  +0.0677
   shift        fast          31.3664  31.3637  -0.0027         0.0566   0.0727  +0.0161

Setup and hold stay positive in every mode and corner. The worst setup path (``u_queue_manager.next_capture_q[11]`` to the next-pointer SRAM's ``B_MEN``) loses 0.132 ns at the slow corner, and the wire capacitance of its 37 nets rises from 0.203 to 0.214 pF. The report lists the data path's nets only, and the rest of the change comes from the clock paths, which the report does not list. Hold gains in every mode and corner. The flow's extraction leaves out the via resistance that sign-off adds, so these slacks stand below sign-off's (0.82 against the flat 0.88 ns at slow). Taken from the top's sign-off setup slack of 1.107 ns, the bound leaves 0.975 ns at the slow corner.

What was not done
-----------------

- The fill was not extracted floating; the ground bound stands in.
- GatPoly was not filled, since its minimum holds without fill.
- The fill stage checks its plan against the density rules and fails on a planned density outside them (``make check-fill-fault`` shows it failing on a die of four times the partition's area). The verdict is sign-off's density run.
