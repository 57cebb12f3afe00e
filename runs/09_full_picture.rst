Full picture at 720x576
=======================

The CI runs of the bench use pictures of at most 8 x 4 macroblocks, so the
macroblock period had only been measured within a short row and never over
a whole picture. This run pushes one 720x576 B picture (45 x 36 macroblocks,
two references) and a low-delay P picture of three full rows (45 x 3)
through the RTL, and checks every output word and reconstruction beat
against the reference model. The RTL is the frozen RTL of commit 4a62bde,
unchanged at commit e0964fe. The bench is that of e0964fe with the changes
for this run.

We ran it from the project root with::

    make full-picture

The target generates both cases into ``build/full_picture/cases``, builds
the bench with ``WIDTH_LIMIT`` 45 and ``HEIGHT_LIMIT`` 36, and runs the two
cases side by side with ``+cases=build/full_picture/cases``. The bench is
the one of the CI runs. Only its array sizes follow the build parameters,
and the twelve CI runs give the same logs as before, apart from the line
number of ``$finish``.

Set-up
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk``, ``fs_clk``
     - 8.474 ns and 9.259 ns, as in every bench run
   * - frame store
     - answers 200 ``fs_clk`` cycles (1.85 us, about 218 ``core_clk``
       cycles) after it takes a request, then one beat a cycle, no stalls
   * - ``coef_ready``, ``recon_ready``
     - held high
   * - matrices
     - MPEG-2 default intra and flat 16, loaded once before the picture
   * - quantiser_scale_code
     - random, 4 to 16 in the B picture and 6 to 12 in the P picture
   * - content
     - current macroblocks cut from the references at random half-pel
       vectors up to 56 horizontally and 20 vertically (B) or 40 and 16 (P),
       with noise, and all three modes in the B picture
   * - simulator
     - Verilator 5.046 with ``--timing``, ``-O3`` and C++ at ``-O2``, the
       kit's SRAM models and the project's clock gate model, one thread a
       run

Figures
-------

The average period is the time from the ``core_clk`` cycle in which the
frame store takes the first request of the picture to the cycle in which
the VLC takes the last word of the last macroblock, divided by the number
of macroblocks. Pipeline fill, every row change and the drain are inside it.
The mid-row intervals are those of ``mb_cycles`` in the CI workload run.
The row-change intervals are the other three of each row, where the later
macroblock is in column 0, 43 or 44.

.. list-table::
   :header-rows: 1

   * - figure (``core_clk`` cycles)
     - ``full_picture``, B 45 x 36
     - ``full_lowdelay``, P 45 x 3
     - limit
   * - first request to last word
     - 3,759,911 (31.9 ms)
     - 165,023
     - 
   * - average macroblock period
     - **2,320.9**
     - 1,222.4
     - 2,913 at 25 frames/s, 2,800 design
   * - mid-row header interval, mean and worst
     - 2,285.9 and 2,287
     - 1,188.1 and 1,191
     - 2,800
   * - row-change header interval, mean and worst
     - 2,781.9 and 3,061 (107 intervals)
     - 1,417.8 and 1,699 (8 intervals)
     - 
   * - first request to first header
     - 5,307
     - 2,926
     - 
   * - macroblock latency, mean and worst
     - 
     - 4,318.9 and **5,293**, at macroblock (0,1)
     - 11,200
   * - output words checked
     - 418,544 of 418,544
     - 34,830 of 34,830
     - all
   * - reconstruction beats checked
     - none in a B picture
     - 8,640 of 8,640
     - all
   * - requests and fill beats
     - 17,820 and 822,526
     - 945 and 34,320
     - 

The lines of the two logs::

    picture: 45 x 36 macroblocks, first request at core_clk cycle 299, first header 5606, last header 3759601, last word 3760210
    picture: 1512 mid-row header intervals, mean 2285.9, worst 2287
    picture: 107 header intervals at row changes, mean 2781.9, worst 3061
    picture: 3759911 cycles for 1620 macroblocks, 2320.9 cycles a macroblock (design 2800, 25 frames/s 2913)
    FIGURE picture_mb_cycles 2320.9
    BENCH PASS

    latency: 135 macroblocks, mean 4318.9, worst 5293 at macroblock (0,1), limit 11200
    FIGURE mb_latency 5293
    BENCH PASS

The whole B picture takes 2,321 cycles a macroblock, 20% under the 2,913
that 25 frames/s allows at 118 MHz and under the 2,800 of the design. A
picture then takes 31.9 ms of its 40 ms. The 107 intervals around the row
changes are 496 cycles longer than a mid-row interval on average, about
53,000 cycles over the picture or 33 cycles a macroblock (1.4%). Pipeline
fill and drain add about 2 cycles a macroblock. Within the rows the
interval stays at 2,287, the figure of the CI workload run.

The worst latency, 5,293 cycles, falls on the first macroblock of the
second row, just after a row change. It is 47% of the 11,200-cycle limit
and 163 cycles above the 5,130 of the CI low-delay run, whose rows are four
macroblocks wide.

Run time
--------

We ran the target three times, with the same figures each time. The wall
times vary with the load of the machine.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - case generation in the Python model, both cases
     - 39 s
   * - Verilator build, 4 jobs
     - 16 to 17 s
   * - ``full_picture`` simulation, 32 ms simulated
     - 40 to 50 s
   * - ``full_lowdelay`` simulation, beside it
     - 2.4 to 3.4 s
   * - ``make full-picture`` in all
     - 1 min 43 s to 1 min 53 s

Checks and gaps
---------------

Nothing failed. To see that the checks bite at this size, we changed one
coefficient word and one reconstruction beat in a copy of the
``full_lowdelay`` vectors. The bench reported both, at macroblocks 77 and
78, and ended with ``BENCH FAIL 2 errors``. A case run on a bench built for
another size fails at once with the size it needs, and the make target then
fails.

After the bench change we ran the CI bench again with
``signoff run signoff/me_transform.toml --only bench``. It passed 16 of 16
items with ``bench_mb_cycles`` 2,287 and ``bench_mb_latency`` 5,130, as
before, and ``--only design`` passed too. Coverage and mutants were not run
again.

What this run does not cover:

- One frame-store latency (200 cycles), with no fill, request or ready
  stalls.
- One picture a run. The gap to the next picture, whose PICTURE packet waits
  until the transform stage is empty, and the matrix loads are outside the
  average period.
- A P picture of full height. The low-delay run has three rows, so two
  row changes.
- The order and shape of the fetch requests, as in every bench run.
- ``PE_COUNT`` other than its default, and the netlist. Only the RTL was
  simulated at full size.
