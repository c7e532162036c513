views: the hand-off views of r4e's block
=========================================

``make views FLOW_VARIANT=eco THREADS=2`` wrote the views of r4e's routed
block from its database and the extraction of its sign-off run, without
running the flow. The abstract check passes, and the four hand-off reports
are made. The comparison of each timing model with the block fails on some
outputs at both corners, so ``make views`` ends with exit status 1.

The first models were written from the ``func`` SDC without
``set_driving_cell``. Their setup and hold values at the inputs matched the
block's to 0.1 ps, but the clock-to-output arcs did not. The arrival that
``write_timing_model`` starts each such table from already held the 5 fF of
``set_load``, and the table then added the load again, 12 to 15 ps at SS.
The model's SDC now leaves ``set_load`` out as well. The command also
writes only the latest arrival into every clock-to-output arc, so output
hold read up to 49.8 ps more slack than the block (``l1_tag[8]``). An early
model is now made beside each one, with every clock-to-output table moved
to the earliest arrival measured in the same session (by up to 38.0 ps at
SS), and the chip reads it for hold.

The model must be timed with propagated clocks. With an ideal clock, the
timer took the model's clock-tree paths out of its arcs, and the inputs
read 325.3 ps less setup slack and 479.5 ps more hold slack than the block.

.. list-table::
   :header-rows: 1

   * - worst difference, model against block (ps)
     - first model, SS
     - final, SS
     - final, FF
   * - input setup
     - 0.0
     - 0.0
     - 0.0
   * - input hold
     - 0.0
     - 0.0
     - 0.0
   * - output setup
     - -15.4 (``scan_out[1]``)
     - +4.5 (``l1_data[1]``)
     - +5.5 (``l1_data[1]``)
   * - output hold
     - +49.8 (``l1_tag[8]``)
     - -4.3 (``l1_data[1]``)
     - -5.3 (``l1_data[1]``)

The remaining output differences are the wire between an output buffer and
its pin: the buffer of ``l1_data[1]`` drives 9.5 fF and 2.3 kOhm of wire,
and the model sees the chip's 5 fF at the buffer rather than at the pin.
At 3 ps, 28 output checks fail at SS and 42 at FF, on ``l1_data``,
``l1_tag``, ``l1_linkup`` and ``s_axis_tready``. The tolerance was set at
3 ps before the first comparison and stays there.

The comparison fails on a model of the wrong corner, as it must
(``make views-compare-wrong-corner``, the FF model against the block at
SS)::

    worst input hold: +130.2 ps at scan_in[4]
    worst input setup: +166.9 ps at apb_pwrite
    worst output hold: -307.0 ps at l1_tag[8]
    worst output setup: +342.0 ps at l1_tag[0]
    views compare: FAIL, 617 port checks differ by more than 3 ps
    views: the FF model fails against the block at SS, as it must

The hand-off reports, with the sign-off's extraction::

    stage spread: FAIL, 204.5 ps over 28 stages, limit 120 ps
    steering fanout: PASS, none over 32 sinks
    final func slow: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 13.2 ps TNS 0.0 ps
    final func fast: setup WNS 227.9 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    final shift slow: setup WNS 4575.1 ps TNS 0.0 ps, hold WNS 36.0 ps TNS 0.0 ps
    final shift fast: setup WNS 4765.7 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
    VDD          10.1           2.9    1.45 %      1.60%                    8.8
    VSS          10.8           2.7    1.54 %      1.71%                    8.1

Not judged or not checked:

* ``rst_n`` and ``apb_presetn`` are bounded without clock latency, which a
  model's arc cannot carry. Their model arcs read 411.5 ps (SS) and
  261.6 ps (FF) more slack on ``rst_n`` than the block, and the comparison
  lists them without judging them.
* The models carry no derate. With the SDC's derates on both sides
  (``VIEWS_DERATES=1``) the inputs read up to 37.1 ps more setup slack and
  32.6 ps more hold slack in the model than in the block at SS.
* The shift-mode hold of ``make reports`` (36.0 ps at SS, 8.5 ps at FF)
  differs from the shift figures of the sign-off's report.json, which
  repeat the func ones (13.2 ps, 4.0 ps). The cause was not looked into.
* No chip-level run reads the views.

The views of the closing run c3
-------------------------------

``make views`` on c3's final database (runs/c3.rst, where its inputs and
the one report made again are described) wrote every view. The abstract
check passed, and the comparison of the models with the block failed at 4
output checks at each corner, against 28 and 42 on r4e::

    abstract check: PASS, 363 signal pins on their edges, keep-out free below M5, VDD and VSS on M8 and M9
    SS: views compare: l1_tag[0] hold (register): model 227.4 ps against block 231.1 ps
    SS: views compare: s_axis_tready hold (register): model 159.9 ps against block 164.0 ps
    SS: views compare: FAIL, 4 port checks differ by more than 3 ps
    FF: views compare: s_axis_tready hold (register): model 80.8 ps against block 86.4 ps
    FF: views compare: s_axis_tready setup (register): model 367.2 ps against block 362.0 ps
    FF: views compare: FAIL, 4 port checks differ by more than 3 ps
    stage spread: PASS, 105.2 ps over 28 stages, limit 120 ps
    steering fanout: PASS, none over 32 sinks

``rst_n`` reads 309.7 ps more setup slack in the FF model than in the
block, and is listed without being judged, as before. The wrong-corner
comparison was not run on c3.

The views of the release run c4
-------------------------------

``make views FLOW_VARIANT=eco THREADS=4`` ran on c4's final database after
``make signoff`` had ended, with the full sign-off's extraction and report
(the recipe as committed, without c3's links), in 16 min beside the release
run. It wrote every view and report; the abstract check passed, and the
comparison of the models with the block failed at c3's 4 output checks at
each corner, so ``make views`` ended with exit status 2::

    abstract check: PASS, 363 signal pins on their edges, keep-out free below M5, VDD and VSS on M8 and M9
    SS: worst output hold: -4.1 ps at s_axis_tready; worst output setup: +4.3 ps at l1_tag[0]
    SS: views compare: FAIL, 4 port checks differ by more than 3 ps
    FF: worst output hold: -5.7 ps at s_axis_tready; worst output setup: +5.3 ps at s_axis_tready
    FF: views compare: FAIL, 4 port checks differ by more than 3 ps
    stage spread: PASS, 105.2 ps over 28 stages, limit 120 ps
    steering fanout: PASS, none over 32 sinks
    final func slow: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 18.6 ps TNS 0.0 ps
    final func fast: setup WNS 199.5 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
    final shift slow: setup WNS 4504.7 ps TNS 0.0 ps, hold WNS 38.8 ps TNS 0.0 ps
    final shift fast: setup WNS 4733.1 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps
    VDD          10.6           2.8    1.51 %      1.68%                    8.3
    VSS          11.6           2.6    1.66 %      1.84%                    7.3

The inputs agree within 0.1 ps at both corners; ``rst_n`` reads 489.6 ps
(SS) and 309.7 ps (FF) more setup slack in the model than in the block and
is listed without being judged. ``make views-compare-wrong-corner`` then
failed the FF model against the block at SS, as it must (628 port checks
over 3 ps)::

    worst input hold: +140.7 ps at scan_in[1]
    worst input setup: +187.1 ps at apb_paddr[5]
    worst output hold: -313.1 ps at scan_out[4]
    worst output setup: +351.1 ps at l1_data[17]
    views compare: FAIL, 628 port checks differ by more than 3 ps
    views: the FF model fails against the block at SS, as it must

The pin positions (``dwt_pins.tsv``) and the models' earliest and latest
register arrivals (the clock-tree paths of ``dwt_SS.lib`` and
``dwt_FF.lib``) in doc/integration.rst are read from these views.
