First synthesis and the PE count
================================

The first synthesis of the whole RTL, with the flow's synthesis script
(Yosys, read_slang, ABC with the area script, slow library, scan-ready flops
mapped but not yet swapped), came far above the planned 31,000 cells. The
coarse array's ``PE_COUNT`` is the one size parameter that the
specification lets us move (24 to 40), so it takes the value nearest the
plan, 24.

.. list-table::
   :header-rows: 1

   * - PE_COUNT
     - cells
     - ABC buffers
     - cells without ABC buffers
     - flops
     - clock gates
     - cell area without buffers (um2)
   * - 32
     - 116,988
     - 61,343
     - 55,637
     - 9,741
     - 46
     - 897,690
   * - 24
     - 113,161
     - 59,307
     - 53,846
     - 9,425
     - 46
     - 869,933

Both rows come from the same RTL (after the transform loop's area pass)
and differ only in ``PE_COUNT``. Macros are not counted. The counts
exclude the 8 SRAMs.

- At 24 PEs the coarse stage takes 2,273 cycles for two references
  without fill refusals, and at most 2,369 with them, within its 2,500
  budget. The bench gives ``bench_mb_cycles`` 2287 against 1981 at 32.
- The excess over the plan lies in the transform loop (about 28,000
  cells after its area pass, 34,900 before), the refine (about 9,900)
  and the frame-store FIFOs. The transform's two 1-D engines and the
  quantizer's reciprocal multiplier are the largest single items.
- The planned core outline (0.60 to 0.75 mm2 of cells) does not hold.
  The floorplan script sizes the core from the synthesized area, so the
  die grows with it.

What was not done: no count with scan flops swapped (that comes after
the floorplan), and no count at P = 35 or 40 with the whole RTL (the
unit-level counts are in the coarse array's specification).
