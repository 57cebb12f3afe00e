First whole sign-off run
========================

``signoff run signoff/me_transform.toml`` ran on the first route (run 04).
The run that started on it stopped after ``power`` when the session that
had started it ended, so the remaining checks ran again in runs of their
own on the same layout: ``mutants``, ``rtl``, ``ir``, ``drc``, ``lvs`` and
``goals``, and ``gatesim`` once more after a bench fix. Each has its own
folder under ``build/signoff/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, bench, size, structure, placement, antenna, coverage,
       grid, crossings, equiv, parasitics, corners, macros, exceptions,
       constrained, sdc, routing, power
     - pass
     - setup met in both modes at all three corners
   * - electrical
     - fail
     - 19 clock roots with 16 loads (limit 8); 10 scan ports with no buffer
   * - slack
     - fail (hold)
     - -0.079 ns at fast_1p32V_m40C, ``u_dct.front_block[2]`` to
       ``u_pred.u_macro/B_ADDR[5]``, 11 endpoints
   * - clocks
     - fail
     - 223 ps of clock slew at ``scan_lockup_0/GATE_N`` at typical
   * - gatesim
     - fail, then pass
     - see below
   * - mutants
     - pass
     - 27 of 30 and 19 of 20 caught
   * - ir
     - pass
     - 0.13% on VDD and 0.17% on VSS, fed over all 32 TopMetal1 pin shapes
       of each net; the chip's TopMetal2 crossing points are not yet given
       as sources, so the figure is optimistic
   * - rtl
     - fail
     - 272 of 10,253 registers not proved: 53 differ (the DCT engines'
       holding registers, coarse array tails, ``dec_b_address[0]``), the
       rest unmatched or undecided; 27 RTL and 47 netlist registers have no
       partner, which points at registers that synthesis merged
   * - lvs
     - pass
     - 14 of 14 items; the kit's SRAMs are black boxes
   * - drc
     - pass
     - 3 of 3 items, the kit's main and extra rules; it took 7,803 s with
       four decks at a time, in a run of its own on the same GDS
       (``--only drc``) after the first one was cut off; the SRAMs are
       black boxes and density is not checked

::

  FAIL  slack        36 of 42 items passed, 343 s
          fail hold/func/fast_1p32V_m40C: -0.078592 ns (at least 0), u_dct.front_block[2]$_DFFE_PN0P_/Q to u_pred.u_macro/B_ADDR[5]; 11 of 20222 endpoints miss
  FAIL  clocks       14 of 16 items passed, 588 s
          fail slew/func/typ_1p20V_25C: 223.31 ps (at most 150), scan_lockup_0/GATE_N; 1 of 9897 pins over

Gate-level reset runs
---------------------

``gatesim`` failed ``core_reset`` and ``fs_reset`` from all ones and from
some random starts, on the synthesized and the final netlist alike::

  fail synth/test=core_reset: fails from seed2, seed3, ones: BENCH FAIL [28455.0 ns] recon: beat 5d655e606f6f6661 of abandoned picture 0 after a reset

The RTL bench failed in the same way with Verilator's all-ones start, so
the cause lay ahead of layout. It was the bench: a reset pin that powered
up high fell at time zero, and the sinks took that fall for a reset in
mid-run, which closed picture 0 before it began. The frame store's outputs
also kept random power-up values until its first clock edge. The sinks now
count a fall only after the pin has once been released, and the frame
store starts with its outputs low. No check was removed. ``gatesim`` then
passed on both netlists from every start.

The ``rtl`` failure is not yet explained. ``equiv`` (final against
synthesized netlist) and ``gatesim`` (both netlists, all 12 runs, four
starts) pass, so the question is whether the RTL and the synthesized
netlist differ in states that the bench never reaches, or whether merged
registers leave the proof without partners.

::

  FAIL  rtl          5 of 6 items passed, 1944 s
          fail registers: 272 of 10253 registers' next states differ from the RTL: dec_b_address[0], u_coarse_array.a_column[0], ...
          note: 27 registers of the RTL have no partner: u_mb_sequencer.c_vx[6], coarse_vx[13], coarse_vx[6], ...

Open
----

Each miss stands in ``signoff/pending`` with its figure. The clock fanout
and the hold margin are mended in the flow scripts but not yet routed. The
unbuffered scan ports and the lockup latch's place are not yet mended.
