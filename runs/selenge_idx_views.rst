===================================
selenge_idx, timing views read back
===================================

In the release run the read-back of the top's SS model failed 31 of 1,221 port times: setup and
hold of the AHB-Lite control inputs (``ahb_haddr[11:2]``, ``ahb_hsel``, ``ahb_htrans[1]``,
``ahb_hready``, ``ahb_hresetn``, ``ahb_hwrite``) and the hold of ``west_kind``, where the model
asked 13.5 to 25.2 ps less setup and 7.7 to 47.7 ps less hold than the routed top. Run handoff-2
rebuilt both levels from commit 985e036 on 4 threads (partition at SS: setup +45.1 ps, hold
+13.6 ps; top at SS: setup +21.0 ps, at FF hold +8.8 ps, as the flow times them), built the
hand-off and found the same 31 misses. The cause was in the read-back's wrapper, not in the model.

Cause
=====

We listed every endpoint of ``ahb_hsel`` and ``west_kind`` twice: with ``report_checks -from`` the
port in the session that writes the model (9_threshold, its SPEF and the SDC without drivers), and
through the block's pin in the read-back's layout session. The model's arc is the largest margin
over the endpoints in the writer's own session, to 0.02 ps at the table's first point:

==============================  =========  ============================  ================================
Check                           Endpoints  Binding endpoint              Writer's session
==============================  =========  ============================  ================================
``ahb_hsel`` setup              36         ``ahb_hrdata[10]``            data 463.80, clock 89.81 early,
                                                                         setup 36.68: 410.67 (table
                                                                         410.69)
``ahb_hsel`` hold               36         ``error_first_cycle``         clock 105.21 late, hold 3.17,
                                                                         data 97.60: 10.78 (table 10.78)
``west_kind`` hold              43         ``query_expect[0]``           clock 433.07 late, hold 9.88,
                                                                         data 180.28: 262.67 (table
                                                                         262.67)
==============================  =========  ============================  ================================

In the read-back's layout session the same endpoints bound, with the same clock arrivals (89.70 ps
early and 105.04 ps late at the two ``ahb_hsel`` endpoints) and library times. The 175 ps and
158 ps of the release run's note did not come back: the fabric registers of the register file are
clocked 89 to 109 ps after the pin. What differed was the data path, and only in some gates. On the
setup path of ``ahb_hsel`` the buffers and inverters behind the input buffer read the same to 0.4 ps
(``load_slew12298`` 53.59 ps on both sides), while the gates where the control inputs meet were
slower in the layout (cell and the wire to it):

============================  ================  ===============
Cell on the setup path        Writer's session  Layout session
============================  ================  ===============
``remap9377`` (AND5x1)        66.78 ps          76.38 ps
``_29719_`` (OR2x2)           55.03 ps          61.39 ps
``_29744_`` (OA332x1)         71.15 ps          76.95 ps
============================  ================  ===============

On the hold path the three AND gates after the input buffer took 23.58, 21.79 and 28.67 ps in the
writer's session and 13.88, 12.60 and 16.37 ps in the layout's. A derate left off the model's data
path would have moved every cell by 5%, and the write data would have missed too: ``ahb_hwdata[0]``
has a 171 ps path to ``error[0]`` (8.6 ps at 5%) and agreed within 0.11 ps. So the derate was not
the cause.

The router's timer takes registers of one clock that share a D net as one signal, and times a gate
where two of its inputs carry that signal as if both switched at once, which makes late edges later
and early ones earlier. The wrapper drove every launching register from one net (``seed``), so the
control inputs of one clock edge became one signal inside the top's address decode and read
multiplexer, and ``west_kind`` with the other west inputs. The model is written one input at a
time, as the level's own SDC sees its ports. Three runs of the layout session at SS show it:

=============================================  ========================================
Layout session                                 Read-back of the unchanged SS model
=============================================  ========================================
one D net for all launching registers          fail, 31 of 1,221 (+25.24 / -47.67 ps)
the same, joint switching of inputs off        fail, 12 of 1,221, at ``ahb_hwdata[5:0]``
one D input for each launching register        pass, largest -2.32 ps (bound 7.05)
=============================================  ========================================

With joint switching off, the write data bits 0 to 5 fell 5.7 to 14.3 ps apart instead, because
the model itself holds the joint switching where one of them reaches two pins of a gate. With a D
input for each register, every port agrees with the timer's defaults on both sides. The read-back
of the model's session said as much in a warning, quoted in ``tools/README.rst``.

Fix
===

``scripts/view_readback.py`` gives each launching register of the wrapper a D input of its own. The
views of both levels are unchanged: the top's SS, TT and FF models and its LEF, written again by
``flow/top_views.tcl`` after the stage became a setting, are byte for byte those of the old script,
and the partition's script and views were not touched. The read-back now runs at SS, TT and FF in
the functional mode and at SS in the shift mode for both levels, and the top's database is named by
``HANDOFF_TOP_DIR`` and ``HANDOFF_TOP_STAGE``. A copy of the top's database linked under the stage
name ``9_eco`` gave the same three models and LEF, and ``make handoff`` with that name wrote the
same top files but for the models' headers, which name the stage, as does the manifest. Its SS
model read back within the bound. Because the copies keep the time of the files they copy, the
top's folder of the hand-off is removed whenever its database is named anew.

Results
=======

Largest difference of an input time (setup or hold) and of an output time, view minus layout, with
the number of port times beyond the bound:

===============  ==========================================  ==========================================
Case             Before (one D net)                          After (one D input each)
===============  ==========================================  ==========================================
partition SS     +2.54 hold, +3.74 out; pass (870)           +2.54 hold, +3.74 out; pass (870)
partition TT     +2.68 hold, +3.67 out; pass                 +2.68 hold, +3.67 out; pass
partition FF     +2.67 hold, +3.63 out; pass                 +2.67 hold, +3.63 out; pass
partition shift  as at SS; pass                              as at SS; pass
top SS           -47.67 hold ``ahb_haddr[6]``, +25.24 setup  -2.32 setup ``scan_in[20]``, -2.02 hold
                 ``ahb_haddr[4]``, +2.19 out; 31 of 1,221    ``scan_in[17]``, +2.19 out; pass
top TT           -33.51 hold, +16.99 setup, +1.71 out; 31    -2.27 setup, -2.08 hold, +1.71 out; pass
top FF           -25.62 hold, +12.81 setup, +1.72 out; 28    -2.15 setup, -1.99 hold, +1.72 out; pass
top shift        as at SS; 31 of 1,221                       as at SS; pass
===============  ==========================================  ==========================================

The partition's inputs end on port registers, where no two inputs meet, so its figures did not
move. ``make test-readback`` still fails a copy of each SS model whose ``score_valid`` or
``east_valid`` is 10% late (by 43.40 and 64.80 ps), and now also a top model whose setup arcs of
``ahb_hsel`` are 5% short (by 21.04 ps against a bound of 11.00).

Not run
=======

No sign-off run was made on this build, and ``make handoff-check`` was run only as its parts. The
shift mode was read back at SS only, with the functional models, since no model is written in the
shift mode. The hand-off under another stage name was read back at SS only.

Read back with OpenSTA's ``sta`` on both sides in place of the router's timer, the top's SS model
failed 40 of 1,221 port times: the layout's timing differs between the two timers by up to 19.3 ps
at ``scan_in[20]``, ``west_data[107]`` and ``scan_in[17]`` (setup and hold moved alike, as by a
clock arrival) and by about 13 ps in the hold of ``ahb_hwdata[5:0]``, while the model reads
the same in both. The models hold the router's timing, so a chip timed by OpenSTA sees these
ports up to 21.6 ps away from its flat timing. This was open here and is explained in the run
record of the views read back in OpenSTA.
