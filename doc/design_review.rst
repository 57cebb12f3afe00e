Design review
=============

The plan was reviewed before design work by engineers who had no part in
it, working from the requirements and the plan alone. Each finding below
came with a failing case. The plan carries every fix. The last column
names the test or run that covers the finding, and its result so far.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core-only reset in the middle of a strip reply leaves beats of the
       old reply in flight, which the core takes as the start of the next
       reply, so every later transfer is offset. An fs-only reset drops
       requests that the core still waits for, and the block hangs.
     - high
     - The fs side counts owed beats, cleared only by an fs reset, and
       drops them after a core-only reset. An fs reset reaches the core as
       a synchronized flag that holds the core FIFO halves clear. The
       sequencer abandons the picture in flight.
     - bench runs ``core_reset`` and ``fs_reset``, each in mid-strip with
       a transfer in the first cycle after release; both pass
   * - R2
     - The output unit's gate closes with ``coef_valid`` high and
       ``coef_ready`` low; when ready rises, the VLC takes the same word
       on every cycle through blanking. The same holds for fill and
       request registers. An fs-side gate enabled from core state has no
       synchronizer.
     - high
     - Port valid, ready and data registers are never behind a gate that
       can close on a pending handshake. A gate closes only when its
       unit's pending work is done. fs gates use fs state only.
     - bench run ``backpressure``, with ``coef_ready`` low across the end
       of a picture and into idle; passes
   * - R3
     - A coarse vector at -32 or +-12 makes the refine read column X - 33
       (the strip being written) or rows outside the stored window, so
       the result depends on fill timing.
     - high
     - Every coarse or refine position whose pixels, taps included, leave
       the picture or the window is skipped, in the model too.
     - bench run ``edges``, with content that puts the coarse winner on
       each corner of the grid; passes
   * - R4
     - With one fetch per strip, the WIN ring frees a strip only when the
       refine ends, and DEC is fed from the same beats, so a strip and a
       frame-store round trip sit in series before every coarse search.
     - high
     - Each strip is fetched twice, once decimated into DEC during
       coarse(k) and once at full resolution into WIN during refine(k).
     - bench run ``workload`` with the bench frame store at its stated
       latency; ``bench_mb_cycles`` is 2,287 against 2,800
   * - R5
     - The residual formed by refine in one slot is used by the transform
       in the next, but 4,608 bits a macroblock have no memory to hold
       them.
     - high
     - The residual subtractor runs at the head of the transform stage
       from CUR slot k and PRED slot k. CUR has four slots.
     - bench runs ``workload`` and ``backpressure``; both pass
   * - R6
     - Eight lanes need two CUR words a cycle. A B macroblock then needs
       2,240 CUR reads, which either saturate CUR or overrun the refine
       budget on one port.
     - high
     - The refine keeps the current row segment in registers and
       evaluates every position of a step on it, about 320 CUR reads a
       macroblock on one port.
     - bench run ``workload``; the refine takes at most 1,971 cycles a
       B macroblock in its unit bench
   * - R7
     - With raster packing, a coarse pass spans three candidate rows for
       P = 35, 37, 38 and 39, so a chain that splits once gives wrong
       SADs and the preload overflows.
     - high
     - A pass ends at its second row boundary and the PEs past it idle.
     - unit runs of ``coarse_array`` against the coarse rule at P = 24,
       32, 35 and 40, outside sign-off, since the bench cannot override
       parameters; all pass
   * - R8
     - Core-to-fs Gray pointers bounded by one destination period
       (9.259 ns) step every 8.474 ns, so the fs side can sample a
       pointer mid-step and read an unwritten entry.
     - medium
     - Every crossing is bounded by ``set_max_delay -ignore_clock_latency``
       of at most 8.0 ns, with ``set_false_path -hold``.
     - the crossing list of the fill unit's specification; sign-off
       crossings, constrained and setup in ``func`` at every corner pass on
       the first route
   * - R9
     - SRAM clocks taken off the tree and clocked early show at least
       0.8 ns of skew against 0.6 ns. The binding hold is DIN at about
       1.05 ns at the slow corner.
     - high
     - SRAM clock pins stay in the balanced tree and count in the skew
       figure. About 400 live inputs get 0.5 to 0.75 ns of delay cells,
       budgeted in cells and area.
     - clock skew and insertion script at every corner; sign-off hold at
       slow and fast. First route: skew 0.639 ns at slow (0.345 at fast),
       and hold misses by 0.079 ns at fast on a PRED address pin; both
       open
   * - R10
     - A north row of WIN0, WIN1 and TRA needs 2,069 um with 40 um
       channels, but a core for 0.60 mm2 of cells is only 2,034 um wide.
     - medium
     - TRA moves to mid-east, stacked with WQM. The north row holds WIN0
       and WIN1 (1,569 um).
     - CI floorplan check (macros inside the core, channels, orientation);
       passes
   * - R11
     - DEC against the west edge splits the west ports and the
       ``fs_clk`` tree around a block that nothing crosses, a detour of
       about 1,600 um.
     - medium
     - DEC is set back from the west edge behind a continuous band for
       ``fs_interface``. ``fs_clk`` enters mid-west in that band.
     - ``fs_clk`` insertion delay and skew from the clock script; first
       route: 1.718 ns and 0.182 ns at slow
   * - R12
     - The range [-32, +31.5] was given f_code 2, which covers only
       [-16, +15.5], so a vector such as (+20, 0) could not be coded.
     - medium
     - f_code 3 horizontally and 2 vertically, stated in the interface
       document.
     - bench run ``edges``, with a vector beyond +16 horizontally; passes
   * - R13
     - The flow platform's don't-use list bans sg13g2_slgcp_1 and
       sg13g2_lgcp_1, so the RTL clock gates would fall outside the cell
       lists.
     - medium
     - The generated clock-cell list, made from the kit, includes
       sg13g2_slgcp_1.
     - cell-list script; passes on the routed database

Found sound: the macroblock period (2,913 cycles available), memory word
counts, window geometry, the 14-bit coarse accumulator, macro area
(0.862 mm2) and width, pin edges (all signal pins on each macro's south
edge, Metal2), SRAM read paths with a register at the pins, port budgets,
pin counts per edge (168 west, 71 east, 18 south), low-delay latency and
an idle ratio near 10% from the library's clock-pin energies.

Second review
-------------

A second reading of the plan against the requirements, with nothing run,
gave five reset cases. Each now has a directed test in the bench. Only the
first needed a change to the design. The others held as the plan stood.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - ``recon_data`` carries no framing, so the frame store places beats
       by counting. A core-only reset after 20 beats of a macroblock
       leaves it expecting 44 more, and the next picture's beats land
       44 places off. An fs-only reset in mid-packet leaves the VLC with
       no ``coef_last``, and it joins the cut packet to the next one.
     - high
     - New port ``recon_first``, high on beat 0 of each picture's first
       macroblock. After an abandon with a packet open, one abort word
       (bits 31:30 = 3, ``coef_last`` high) closes the packet. The VLC
       is reset with ``core_rst_n``.
     - bench ``core_reset`` (reset after beat 20 of a macroblock, the
       recon sink counting from ``recon_first`` only) and ``fs_reset``
       (abort word checked); both pass
   * - R15
     - After a core-only reset the fs halves of the request and
       reconstruction FIFOs keep their pointers and send stale words, and
       a plain flush can withdraw a word that is waiting for ready.
     - high
     - None needed. The fs read halves clear on the synchronized core
       reset, the write pointer reaches them one stage later than that
       flag, and a word already in the port register stays until taken.
     - bench ``core_reset`` with ``req_valid`` and ``recon_valid`` held
       across the reset, ``sizes`` with a core reset while idle, and
       handshake assertions on every output; all pass
   * - R16
     - The owed-beat count drops the new picture's fill beats after a
       core-only reset when the frame store is slow, and the block hangs.
     - high
     - None needed. Drop mode lets a request already offered complete and
       offers no new one until the owed count is zero.
     - bench ``core_reset`` with an answer latency of 1,000 cycles; the
       frame store model fails on a request offered while old beats are
       owed; passes
   * - R17
     - Nothing states that the frame-store controller forgets its
       requests on ``fs_rst_n``. If it does not, 50 old beats answer the
       next request and every later transfer is displaced.
     - medium
     - The interface and the integration notes require the controller to
       be reset with ``fs_rst_n`` for this block's requests, fill and
       reconstruction count.
     - bench ``fs_reset`` cuts an 80-beat fetch after 21 beats, with the
       frame store model reset by ``fs_rst_n``; passes
   * - R18
     - An fs reset while the unit gates are closed cannot flush core FIFO
       pointers that need a clock edge, so stale requests follow.
     - high
     - None needed. The FIFO pointers and the flush flag are on the
       ungated ``core_clk``, and the abandon resets the stage units
       asynchronously.
     - bench ``qscale`` with an fs reset while idle and the bench checks
       that nothing is offered before the next PICTURE packet; passes
