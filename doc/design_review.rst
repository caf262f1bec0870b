NEATH-VFB design review
=======================

The plan was reviewed against the requirements twice before design work. Each finding below comes with the case that fails, and NEATH-VFB design carries its fix. Rows R1 to R10 are from the first review, and S1 to S6 are the six cases of the second review. Rows D1 to D7 come from reading NEATH-VFB design and NEATH-VFB interface against the requirements. Rows M1 to M12, E1 to E6, G1 to G3, P1 to P10 and Q1 to Q4 come from the later changes below.

A row is closed when the test or run in its last column passes on the present design. Testbench runs are named as in ``tb/README.rst``, the project's own checks by their make target, and flow runs by their run record in ``runs/``. All eleven testbench runs pass. Every row of the first table is closed. R2 and S4 rest on sign-off's slack check of the routed chip, whose other layout checks still have open items (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - R1
     - A group of +4 to +7 cells a scan reads segment 2 at age 5 from cells 44, 39, 34 and 29. Lane +7 needs words 0 and 1 and the others words 1 and 2, so a target at +7 loses cells 29 to 31 and scores 15 of 18. A group that straddles 0 fails at age 1.
     - high
     - A group is valid only when every age's offsets fit one word pair. Velocities are in quarter cells, and the sequencer masks a lane that leaves the pair and sets a sticky grid error.
     - Testbench run ``edges``: targets on the first and last member of 28 valid groups at segment cells 0 to 2 and 29 to 31 score 18, and the plain +4 to +7 group and a straddling group set the grid error.
     - closed
   * - R2
     - Data and ``det_clk`` launched on one ``clk_det`` edge leave their pads together (16 mA pad into 10 pF, 1.5 to 1.8 ns fast, about 4.1 ns slow). The host's 2 ns hold then fails by about 2.8 ns at fast and 2.6 ns at slow.
     - high
     - The output registers launch on the falling edge of ``clk_det``, half a period from the sampling edge.
     - The detection sink's setup and hold monitor passes in all eleven testbench runs, and the placed design has 3.252 ns of setup slack on ``det_*`` (run record place-wide). Sign-off's slack check on the routed chip meets every output budget of ``det_*`` in ``func`` at the slow, typical and fast corners (run record signoff-layout).
     - closed
   * - R3
     - A reset synchronizer on SCK holds the SPI logic in reset over the first two SCK edges after ``rst_n``. The first frame loses its read bit and top address bit, and its write lands on another register.
     - high
     - The frame state is reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low. The interface gives the lead times from ``rst_n`` and ``spi_cs_n``.
     - Testbench runs ``registers`` and ``reset_chip``: a write 100 ns after ``rst_n`` rises, read back, and ``rst_n`` in mid-frame.
     - closed
   * - R4
     - A window line that ends after 100 cells has three words and part of a fourth. No pass starts, word 3 keeps data six scans old, and if it is line 255 the next scan waits forever for the old scan's last pass.
     - high
     - The ingest closes every window line, pads it with zeros and counts it in ``SHORT_LINES``.
     - Testbench run ``short_lines``: lines of 100, 31 and 0 window cells, and a short line 255 before a scan boundary.
     - closed
   * - R5
     - The port drains one record per four cycles and a segment can give 32. A full queue cannot stop the seven or more groups already past S0, because no stall reaches twelve banks in one cycle, so their records are lost or mixed into the next segment.
     - high
     - Nothing after S0 stalls. Each segment goes to an emit buffer, and a segment starts only when the segment before the previous one has been queued. Overload drops whole lines at the ingest, counted.
     - Testbench runs ``stalls`` (all 1536 records with ``det_ready`` low at random), ``overload`` and ``workload`` (``FIGURE line_cycles 128``).
     - closed
   * - R6
     - The registers that the plan names take about 0.75 mm2 with the shifters, not 0.57, so 2270 x 2080 um gives 56%. Above about 32,500 cells at four lanes, three lanes come nearest 31,000 and a pass takes 172 cycles.
     - high
     - ``LANES`` is 4. Synthesis gives 52,018 cells. Three lanes (49,601 cells) would be nearer the estimate but would miss the locked 128-cycle pass, and no target is relaxed. The core is 2667.84 x 2162.16 um at 51.9%. The cell count against the estimate stays in ``signoff/pending`` as ``lock_cells``.
     - Run record lanes, testbench run ``workload`` (128 cycles a pass), ``make check-floorplan`` (53.2% placed).
     - closed
   * - R7
     - The adder trees have no age-0 input. The ten read words are ages 1 to 5, and reading the newest slot would collide with the next line's writes during a stalled pass.
     - medium
     - A four-word newest-line register gives age 0 at S5, with the release rule of S1.
     - Testbench runs ``edges`` (a score of 18 needs age 0) and ``stalls`` (a pass held up while the next line arrives).
     - closed
   * - R8
     - Window and thresholds are used on ``clk_vid`` but held on ``clk_core``. A threshold change from 0x40 to 0x3F can be seen as 0x7F for a sample, a window moved in mid-scan mixes two windows in one slot, and a grid rewritten during a pass mixes velocities in a group.
     - medium
     - Settings cross as a held copy and apply at the next scan start. The valid bits are cleared as in S2, and grid writes are refused while the engine runs. The crossing is refined by D3.
     - Testbench run ``settings`` passes. Sign-off's clock-domain crossing check, run on the placed design (``build/pnr/3_place.def``) with this configuration, finds the held settings qualified by their synchronized request and every other crossing listed. It runs again on the routed design.
     - closed
   * - R9
     - At 20 MHz the read value has 25 ns from the last address bit to the first data bit, and the request through two core flops plus the load takes up to 26.4 ns, so a read can return old or mixed bits.
     - medium
     - One turnaround byte between address and data, and a synchronized acknowledge qualifies the value on the SPI side. The round trip then has four SCK periods to spare.
     - Testbench run ``stalls``: 138 reads of a changing ``RECORDS`` at 20 MHz and random SCK phase.
     - closed
   * - R10
     - Turned by R270 a macro is 191.34 um wide, so the east outer column at W - 191 ends 0.34 um outside the core and is illegal.
     - low
     - The east columns are rounded down to the site grid. The east outer column is placed at 2476.32 um and ends 0.18 um inside the core.
     - ``make check-floorplan`` passes.
     - closed
   * - S1
     - The next line could replace word ``w`` of the newest-line register once segment ``w`` was issued at S0, while the segment's last groups still take age 0 at S5 five cycles later.
     - high
     - Word ``w`` of the next line replaces the register only after the last group of segment ``w`` has passed S5. The engine signals the release.
     - Testbench run ``stalls``: the next line arrives behind a pass held up by ``det_ready``.
     - closed
   * - S2
     - The valid bits were cleared at the SPI write of a window or threshold, but the ingest took the change only at the next ``vid_sos``. The scan in progress, taken with the old settings, was then counted as valid.
     - medium
     - The first line of the first scan with the new settings carries ``clear``, and the history clears every valid bit when it arrives. Records resume in the sixth scan counting that one.
     - Testbench run ``settings``: no records until the sixth scan counting the first with new settings.
     - closed
   * - S3
     - A host stall of about one scan fills the ingest queue, and the words that get through carry only line and word tags. Lines of two scans then land in one slot.
     - high
     - Each line carries a count of scan starts since the previous line (0, 1, or 2 and more). The history rotates on 1 and clears every valid bit on 2 or more.
     - Testbench run ``overload``: a host stall that drops a whole scan clears the slots, and records return five whole scans later.
     - closed
   * - S4
     - ``func`` treats the domains as asynchronous, and a ``shift`` mode with ``scan_en`` held at 1 removes the functional paths, so capture paths between domains were timed in no mode. A hold miss between separately built clock trees could fail patterns on good dies.
     - medium
     - Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so shift and capture paths are both timed on ``clk_scan`` for setup and hold at both corners.
     - ``constraints/shift.sdc`` leaves ``scan_en`` free, and sign-off's slack check on the routed chip meets setup and hold in ``shift`` at every corner, capture paths between the trees included (run record signoff-layout).
     - closed
   * - S5
     - It was open whether a line that never arrived gets a pass. With passes, older scans could still give records for lines never received, and 55 passes would take about 18 line periods and drop good lines.
     - medium
     - Absent and dropped lines are written as zeros, two words a cycle, with no pass and no records. The ingest queue holds four lines, and the longest fill of 255 lines needs two.
     - Testbench run ``short_lines``: a scan that ends after line 200 gives no records for lines 201 to 255 and drops no line. The longest fill is derived in NEATH-VFB design, section Budgets, and not driven.
     - closed
   * - S6
     - A falling-edge register after a rising-edge register in a chain takes the same bit on one shift pulse, so the bit it captured is lost.
     - high
     - Falling-edge registers are placed at the scan-in end of each chain, ahead of every rising-edge register.
     - ``make scan-shift`` on the placed netlist: exact chain lengths, falling-edge registers only at the scan-in end (1 in chain 2, 22 in chain 3), and every bit loaded and unloaded.
     - closed
   * - D1
     - NEATH-VFB interface stated that four adjacent quarter-cell velocities of one sign always make a valid group. ``vr`` = 24 to 27 gives age-5 offsets of 30, 31, 33 and 34 cells, which straddle cell 32. Of the 64 groups that begin at ``4m``, those with ``m`` = -26, -13, -11, -7, 6, 19, 21 and 25 fail.
     - medium
     - NEATH-VFB interface, section Hypotheses, now states the group rule with ``vr`` = 24 to 27 as a failing example, and NEATH-VFB design lists the failing groups. Test grids take their groups from the 56 valid ones.
     - Testbench runs ``edges`` (groups that break the rule set the grid error) and ``workload`` (a full grid of 32 valid groups).
     - closed
   * - D2
     - The falling-edge registers at the scan-in end sample ``scan_in`` and ``scan_en`` at the falling edge of ``clk``, 20 ns from the rising edges. The interface let both inputs change anywhere from 2 ns to 30 ns after a rising edge at 25 MHz, so a tester that met it could change them right at that falling edge.
     - high
     - NEATH-VFB interface, section Board timing, now lets the tester change ``scan_en`` and ``scan_in`` only from 2 ns to 10 ns after a rising edge, and ``constraints/shift.sdc`` sets input delays of 2 ns and 10 ns.
     - ``make scan-shift`` passes with ``scan_in`` changing 5 ns after each rising edge. The timing of these inputs is part of the ``shift`` sign-off timing of S4.
     - closed
   * - D3
     - Settings crossing with a plain toggle. With ``vid_clk`` stopped, two writes in successive frames flip the toggle back and are never seen. Below about 2 MHz a second write can change the held data while the ingest takes it.
     - medium
     - The held copy is loaded only after the previous transfer is acknowledged, and a setting written meanwhile is sent after the acknowledge. NEATH-VFB interface, section Settings, now says so.
     - Testbench run ``settings``. Two writes with ``vid_clk`` stopped are not driven.
     - closed
   * - D4
     - If the detection reset asserts the output registers asynchronously, ``det_valid`` falls on a ``clk_core`` edge, which is also where ``det_clk`` rises. At the pins that lands inside the host's 4 ns setup window.
     - low
     - The detection reset acts at a falling edge of ``clk_det``, like any other change of the outputs. NEATH-VFB interface, section Resets, now gives the next falling edge of ``det_clk``.
     - Testbench run ``reset_detect``, with the detection sink's setup and hold monitor.
     - closed
   * - D5
     - NEATH-VFB interface said that ``det_clk`` runs whenever ``clk`` runs. A divider without reset leaves ``det_clk`` unknown in the four-state reset simulation, and a divider with reset stops ``det_clk`` while ``rst_n`` is low.
     - low
     - The divider is reset with the core. NEATH-VFB interface, section Detection port, now says that ``det_clk`` is held low while ``rst_n`` is low.
     - ``make xcheck`` and ``make xcheck-netlist``: ``det_clk`` and every other control output known in all 222 samples after reset.
     - closed
   * - D6
     - The units of the plan hold about 9,500 registers at four lanes, not 5,000. The cells then come near 1.0 mm2, and at 2350 x 2160 um the utilization is about 57%.
     - medium
     - The outline is set from synthesis, 10,429 registers and 1.111 mm2 of cells with scan, which gives 2667.84 x 2162.16 um at 51.9%. ``LANES`` is as in R6.
     - Run record place-wide, ``make check-floorplan``.
     - closed
   * - D7
     - The ingest wrote one word a ``vid_clk`` cycle, and every window line yields four words. Window lines of two samples each at 40 MHz owe two more words each line while the queue itself stays empty, so a room check on the queue alone accepts every line and the owed words grow without bound.
     - low
     - The ingest queue is four line slots whose pointers move once per line, and the words past a slot's written count read as zero. A line is accepted only into a free slot, so room is counted in whole lines and padding takes no write cycle.
     - Testbench runs ``short_lines`` (lines of 0 and 31 cells) and ``overload`` (lines dropped for want of a slot). A run of lines of 1 to 3 samples is not driven.
     - closed

Changes after the plan
----------------------

Two changes made during the design were worked through in the same way, with the cases below. Neither gave a failing case, so neither adds a row.

The lanes are not stacked north to south. The placer puts them two by two around the crossbar, because stacking them made the age bus span four bands and cost 1.4 ns (run record place-wide). The reduction takes the best lane per cell from all four lanes in one stage whatever their order, and its inputs meet timing at placement, so the order of the lanes on the die changes no result. Whether the centre strip routes without overflow is judged at global routing.

The ingest queue holds four line slots of four words, and its pointers move once per line (row D7). A line shorter than four words commits its slot with the words that were written and the rest read as zero, a line cut by an ingest reset never commits, and a line that finds no free slot is dropped whole and counted. The history sees a slot only after its pointer has been synchronized, when its words no longer change. The queue holds four lines, as a queue of 16 words would, so the room for the longest zero fill (about 510 core cycles, under two lines of video at 40 MHz) is unchanged.

Push-pull ``spi_miso`` pad
--------------------------

``spi_miso`` was moved from the three-state ``sg13g2_IOPadTriOut16mA`` to the push-pull ``sg13g2_IOPadOut16mA`` and its enable was removed, because sign-off's electrical check found 10.25 pF on the pad pin against the 10 pF end of the three-state pad's tables. The pin is now driven at all times and is 0 outside a read's data bits. The change was worked through NEATH-VFB interface, NEATH-VFB design, NEATH-VFB integration notes, the RTL, the constraints and the PDK's pad views. Rows M1 to M4 are faults, and M5 to M12 are the other cases worked, which gave none.

The testbench passes on the changed RTL (16 of 16 items of sign-off's bench check). Run signoff-closure is the first layout with the new pad ring, and the rows that rest on a layout run take their state from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - M1
     - The four-state reset simulation still requires ``spi_miso`` to be high impedance while ``spi_cs_n`` is high. The push-pull pad gives 0 there, so ``make xcheck`` fails with ``spi_miso (high impedance) unknown in 221 of 222 samples, first at 42.370 ns (0)`` and ``reset xcheck FAIL: 1 outputs unknown``. ``make xcheck-netlist`` will fail in the same way on a netlist with the new pad, so ``make signoff`` cannot pass, and the cover of row D5 fails.
     - medium
     - ``tests/reset_xcheck_tb.sv`` requires ``spi_miso`` to be known in every sample and 0 while ``spi_cs_n`` is high or ``rst_n`` is low. A copy with that change passes all 222 samples on the changed RTL.
     - ``make xcheck`` passes (222 samples) and fails with ``tests/cases/spi_miso_high_while_deselected.patch``; ``make xcheck-netlist`` on the final netlist
     - closed
   * - M2
     - NEATH-VFB integration notes, section Board timing sheet, gives ``spi_miso`` at 6.632 / 7.869 ns (slow) and 2.575 / 3.507 ns (fast), measured with the three-state pad, and still describes a path from ``spi_cs_n`` through the pad's enable with 1.355 ns of hold slack. That path no longer exists. ``spi_cs_n`` now reaches the pin through the asynchronous reset of the ``spi_miso`` register. The pad tables put the push-pull pad 0.05 to 0.2 ns faster into 10 pF, so the 20 ns window is not at risk, but the hand-off sheet describes the old pad ring.
     - low
     - Remove the sentence on the enable path, and fill the ``spi_miso`` row again from ``make board-timing`` on a layout with the new pad ring.
     - ``make board-timing`` in run signoff-closure: ``spi_miso`` 6.332 / 7.601 ns after the falling edge at the slow corner, and the enable sentence is gone
     - closed
   * - M3
     - NEATH-VFB interface, section SPI, says that ``spi_miso`` is 0 while ``spi_cs_n`` is high, with no exception. With ``test_mode`` at 1 the frame reset takes ``rst_n`` alone (NEATH-VFB design, section Test), so the pin follows the SPI target's output register, which is the first register of chain 2. A read of ``ID`` clocked on ``clk`` in test mode with ``spi_cs_n`` held at 1 drove the pin to 1 five times in a simulation of the changed RTL, and in shift the pin shows chain 2's first bit. With the three-state pad the enable came from the ``spi_cs_n`` pad directly, so the old statement held in test mode too.
     - low
     - The interface states the rule for ``test_mode`` at 0, and says that in test mode ``spi_miso`` shows the register whatever ``spi_cs_n`` is and is strobed like ``scan_out``. No board is affected, because ``test_mode`` must be 0 in operation.
     - ``make scan-shift`` compares ``spi_miso`` against the first register of chain 2 at every one of the 7,824 shifts, after finding in the netlist the register that drives the pad and requiring it at position 0 of chain 2. It passed on the final netlist of run signoff-closure with 0 faults, and failed on a chain file with chain 2's first two registers swapped and on a netlist copy whose pad is driven from another register. In run signoff-1.1, whose chains are ordered again after the clock tree, it passes on the final netlist: ``scan spi_miso: 7824 shifts checked against chain 2 position 0, 0 faults``.
     - closed
   * - M4
     - The equivalence notes in ``tools/`` still say that the three-state ``spi_miso`` pad needs a three-state setting of the equivalence run. No three-state cell is left in the design.
     - low
     - Drop the sentence. The setting can stay, or go once an equivalence run without it passes.
     - ``make equiv`` in CI passes on commit 503e6f3, whose equivalence notes no longer carry the sentence
     - closed
   * - M5
     - Pad tables. In all six I/O Liberty corners every ``sg13g2_IOPadTriOut`` and ``sg13g2_IOPadInOut`` pad (4, 16 and 30 mA) ends its load axis at 10 pF, and the three-state pad's pin adds 0.249 pF at the slow corner. ``sg13g2_IOPadOut16mA`` reaches 15 pF and lists no capacitance of its own on the pad pin, so the board's 10 pF lies inside its tables.
     - none
     - No fault. The pad pin stays a macro pin for sign-off, as for the other outputs.
     - Sign-off's electrical check in run signoff-closure: no capacitance item fails, and the pad pin is held to its tables' range
     - closed
   * - M6
     - MISO valid within 20 ns of the falling SCK edge in mode 0. Into 10 pF at the slow corner the push-pull pad takes 4.24 to 4.37 ns to rise and about 4.05 ns to fall for input slews of 0.02 to 0.33 ns, against 4.35 to 4.42 ns and 4.20 to 4.27 ns for the three-state pad. The path of about 6.5 ns in NEATH-VFB design, section SPI, is unchanged, and the old layout gave 7.869 ns at most.
     - none
     - No fault.
     - The testbench's 20 ns check on every bit of every read at 20 MHz, and sign-off's slack check against the 5 ns output delay in run signoff-closure (39 of 39 items)
     - closed
   * - M7
     - A read frame. The 16 data bits leave on the falling edges after rising edges 16 to 31, and the falling edge after rising edge 32 returns the pin to 0 while ``spi_cs_n`` is still low. A write frame never enters the data phase, so the pin stays 0.
     - none
     - No fault.
     - The testbench checks every bit of every frame against 0 outside the data bits, and passes.
     - closed
   * - M8
     - A deselected target. ``spi_cs_n`` high clears the ``spi_miso`` register asynchronously, also in a read cut after 21 bits while a 1 is on the pin.
     - none
     - No fault.
     - The testbench checks the pin at every change and every 25 ns while ``spi_cs_n`` is high, and passes. The patches of ``tb/README.rst`` that drive 1, release the pin or hold a bit after the frame each fail it.
     - closed
   * - M9
     - Chip reset. ``rst_n`` low clears the register in both modes, in mid-frame too.
     - none
     - No fault.
     - The testbench checks the pin while ``rst_n`` is low, and passes. The four-state reset simulation reads 0 in its 20 samples during reset (row M1).
     - closed
   * - M10
     - A board with several SPI targets on one MISO line. The chip now drives 0 while deselected and would fight the selected target. The specification names no shared bus, and NEATH-VFB interface, section SPI, requires such a board to add a three-state buffer gated by ``spi_cs_n``. The 20 ns is measured at the chip's pin, ahead of that buffer.
     - none
     - No fault. The requirement stands in the interface.
     - NEATH-VFB interface, section SPI
     - closed
   * - M11
     - Pad count, pad list and LVS. The RTL and the pad list both hold 69 pads, 25 of them ``sg13g2_IOPadOut16mA``, with ``spi_miso`` at lead 70 (2143, 2820 um). The push-pull pad has the same 80 x 180 um footprint, and its LEF, CDL and Verilog model have no enable pin, so no pin is left floating.
     - none
     - No fault.
     - Sign-off's LVS (24 of 24) and DRC (3 of 3) pass in run signoff-closure, the first layout with the new pad ring
     - closed
   * - M12
     - The removed enable. Nothing in ``rtl/``, ``constraints/func.sdc`` or ``constraints/shift.sdc`` refers to it. ``spi_miso`` is constrained as an output of ``clk_spi`` in ``func`` and as a tester output of ``clk_scan`` in ``shift``, The new path from ``spi_cs_n`` through the register's asynchronous reset carries no board requirement, because NEATH-VFB interface, section Board timing, gives ``spi_miso`` only against the falling edge of ``spi_sck``.
     - none
     - No fault.
     - The flow's constraint check after placement passes in both modes, and sign-off's sdc, constrained, exceptions and slack (39 of 39) checks pass in run signoff-closure
     - closed

Record interrupt (release 1.2)
------------------------------

Release 1.2 adds ``IRQ_STATUS`` bit 4, set each time a record's second beat is taken, and its enable in ``IRQ_ENABLE`` bit 4, as a functional ECO on the layout of release 1.1. The change to NEATH-VFB interface and the RTL patch were worked through by a reviewer who wrote neither, with the requests that meet on these registers: a set and a clear in one cycle, the detection reset and ``rst_n`` in mid-record, a read of ``IRQ_STATUS`` while a record is taken, and ``irq`` against bits 0 to 3. The reviewer's own directed simulation of the patched core swept each collision over the clock phases and found the RTL doing what the text says in every case. Rows E1 to E6 are the faults found in the text and in the verification of the change. Each fix is in NEATH-VFB interface, sections Registers and Requests that meet, or in the release 1.2 bench, whose runs are named in ``tb/README.rst`` of the patched copy.

The cases that gave no fault were a write of ``0x0010`` or ``0x000F`` swept over 7 cycles each side of the set, the detection reset after a first beat with the second beat waiting and while bit 4 is set, the detection reset at 16 phases of a stream at the full rate, ``rst_n`` low during a write frame with a second beat waiting, a read of ``IRQ_STATUS`` against a set at 33 phases, ``irq`` from the set, an enable and a clear (one ``clk`` cycle, as for bits 0 to 3), 400 records at one every four ``clk`` cycles, the widths of both registers, and ``irq`` in test mode, which stays a register clocked by ``clk`` and reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - E1
     - The ECO carried only the RTL patch. The 1.1 bench on the patched RTL stops in ``registers`` with ``IRQ_ENABLE reads 0x001f, expected 0x000f`` and in ``reset_detect`` with ``IRQ_STATUS reads 0x0018, expected 0x0008``, and nothing compares bit 4 with the text.
     - high
     - The release 1.2 model and bench patches, written from the interface by an author who wrote no RTL: both fields are five bits wide in the model, bit 4 is compared in every read of the eleven 1.1 runs, and the new run ``irq_record`` checks the bit's cases.
     - The bench check of the ECO configuration passes all twelve runs. Eleven altered copies of the RTL, listed in the patched ``tb/README.rst``, each fail at least one run.
     - closed
   * - E2
     - The set was defined only as the cycle in which ``RECORDS`` counts. A write that clears ``RECORDS`` at that edge loses the count, so the text left bit 4 unset while the RTL sets it, and the text gave no delay from the pins to ``irq``.
     - low
     - The text defines the set edge from the rising edge of ``det_clk`` that takes the second beat, says that a ``RECORDS`` clear at that edge still sets the bit, and gives ``irq`` two ``clk`` cycles after that ``det_clk`` edge.
     - ``irq_record`` requires ``irq`` two cycles after every take, so an RTL that sets the bit one cycle late fails. It also sweeps a write that clears ``RECORDS`` around a second beat's take, with trials at the set edge, and requires ``irq`` from every such record; a copy in which that clear also stops the set fails.
     - closed
   * - E3
     - The row for a write of 1 to bit 4 against a record named a ``clk`` cycle, which a host or a pin-level bench cannot aim at: a write lands three or four ``clk`` edges after its last ``spi_sck`` edge.
     - low
     - The row gives the outcome at the pins: a second beat taken no later than one ``clk`` cycle after the rising edge of ``spi_sck`` of the write's last data bit is cleared, one taken more than three cycles after it keeps the bit, and between the two either outcome is allowed.
     - ``irq_record`` sweeps the second beat against the write and holds each trial to both bounds. A copy in which the clearing write wins and one in which a record set just before the landing loses the write both fail.
     - closed
   * - E4
     - "When the detection reset came" had two readings. A ``CTRL`` write of the detection reset can land while the port still takes a second beat one cycle later, which counts and sets bit 4 in 5 of 16 phases.
     - low
     - The text says that a record whose second beat is taken before ``det_valid`` falls counts and sets the bit, even after ``CTRL`` bit 3 reads 1, and that a half record by then is lost and sets nothing.
     - ``irq_record`` takes a first beat, applies the detection reset with bit 4 set and with it clear, and fails any change of ``irq``; a copy in which the detection reset clears the bit fails. It also sweeps the reset over a record's beats, with trials before the first beat, between the beats and just after the second, and requires bit 4 and ``irq`` exactly where the second beat was taken; a copy in which a half record sets the bit fails. The landing of the ``CTRL`` write itself is not seen at the pins, and resets with an empty queue or of other lengths are not swept.
     - closed
   * - E5
     - A host that reads ``IRQ_STATUS``, then writes back the value it read, clears a set made by a record taken between the read and the write. ``irq`` then stays low while ``RECORDS`` has risen by two.
     - medium
     - The text tells the host to clear bit 4 before it reads ``RECORDS``, since a record counted after the clear sets the bit again, and that ``RECORDS``, not the number of interrupts, gives the count.
     - ``irq_record``'s workload part runs such a host at random phase and checks every record on ``irq``, every read of bit 4 against ``irq``, and ``RECORDS`` against the sets seen.
     - closed
   * - E6
     - Host software written for 1.1 that writes ``0xFFFF`` to ``IRQ_ENABLE``, as the 1.1 bench itself does, gets ``irq`` from every record on 1.2 and never clears it.
     - low
     - The text asks the host to write 0 to unused bits and says that 1.1 software must leave bit 4 of ``IRQ_ENABLE`` at 0. NEATH-VFB integration notes give the change for the board.
     - ``irq_record`` checks that ``irq`` stays low with ``IRQ_ENABLE`` at ``0x000F`` while bit 4 is set. The old software itself is outside the bench.
     - closed

Clock gates and tree (release 1.3)
----------------------------------

Release 1.3 gates the engine's pipeline stages, the reduction's S6 and four groups of the registers unit, builds the clock tree with fuller leaves, and moves the detection reset synchronizer to its loads (NEATH-VFB design, sections Clock gates, SRAM clocks and Reset trees). The plan change was worked through before the RTL by a reviewer who wrote none of it, against the release 1.2 RTL, both modes of the constraints and the layout of run signoff-1.2. To judge the plan, the reviewer built the release 1.2 RTL with the 19 gates and exactly the enables of the plan's table, and ran it in the locked bench with sign-off's simulator options and in a differential testbench of the reviewer's own, which drives the release 1.2 RTL and the gated RTL from the same pins and compares ``det_clk``, ``det_data``, ``det_valid``, ``det_last``, ``spi_miso`` and ``irq``. Its 24 seeds of 1 ms each, with grid counts from 1 to 128, stalls, reads, counter clears and all four resets in mid-traffic, gave 4,570,291 comparisons with no mismatch once row G1 was fixed, and a copy in which the lane inputs load one stage early failed it. That testbench is not part of the project. Rows G1 to G3 are the faults shown.

The cases that gave no fault were the first and last group of a pass through every stage, back-to-back passes and a pass ending while the next line is taken, grid counts that are not a multiple of four and segment gaps, every reader of a gated register (the group rule's error, the read addresses, ``word_release``, the age swap, ``lane_valid`` into the reduction's key), the registers unit's clear-on-write and saturation, the engine, ingest and detection resets in mid-pass, scan shift and capture through a closed gate, the enables' setup at the gates (at least 2 ns at the slow corner in release 1.2's tree, where a gate leads its registers by 0.5 to 1.8 ns), and the moved detection reset synchronizer's paths and crossing rules. Dropping ``ingest_reset`` from the settings gate's enable, or ``clear`` from the S3 gate's, still passes all twelve bench runs. The first would lose a settings write that waits behind a transfer in flight when the ingest reset comes, and the locked bench has no case for it. The second cannot show at the pins, since the crossbar selects are read only with ``s3_valid``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - G1
     - The core reset comes out of a synchronizer that starts at 0 in a two-state simulator and never falls at power-up, so a register takes its reset value only at a clock edge while the reset is held. A gated register gets no such edge, because every planned enable is 0 in reset. ``thresh_lo``, ``thresh_hi``, ``det_thresh``, ``grid_count`` and ``settings_hold`` keep 0, and the bench fails 11 of its 12 runs on the RTL as planned (``registers``: "THRESH_LO reads 0x0000, expected 0x8040"). Silicon resets on the level and is not affected.
     - high
     - Every new gate is held open while its unit's reset is asserted (``enable || !rst_n``), so its registers take their reset value at the clock edges of the reset in simulation as in silicon.
     - Sign-off's bench check passes all twelve runs on the gated RTL (run signoff-1.3), and the review's build of the RTL as planned failed 11 of them.
     - closed
   * - G2
     - The divider's output is the source of ``clk_det`` and also feeds its scan successor's ``SCD``. Hold repair adds no delay on a clock net, so the link held in release 1.2 only through the divider's slow output (+0.026 ns at the fast corner, the chip's worst hold path). Moving ``detection_reset_aligned`` gives the divider another successor, and the new tree changes the skew. The first tree trial missed hold there by 0.534 ns at the fast corner (run record cts-1.3, trial 1).
     - high
     - After the chains are stitched again following the tree, the divider's data and scan loads are moved behind their own buffer, which hold repair can pad, so the divider's output net carries only the clock multiplexer and that buffer.
     - Sign-off's hold check in both modes at every corner on the release layout (run signoff-1.3). The flow does not check the divider's load count by itself.
     - closed
   * - G3
     - A 1.2 ns lead taken by moving each macro's clock pin up its branch, with no insertion delay, leaves too little at the fast corner. In release 1.2 bank 10 led by 1.466 ns at the tree stage but by 1.165 ns at sign-off, with +0.141 ns of hold at its inputs, so 1.2 ns would leave about +0.04 ns, inside the repair's margin. The derivation also added a fast-corner 0.1 ns to slow-corner figures, and it rested on the belief that the insertion delay costs most of the tree's buffers, while 3,051 of release 1.2's 4,027 were leaves.
     - medium
     - The SRAMs keep their 1.5 ns insertion delay in the tree's Liberty. The tree trial with the move alone reached leads of 0.9 to 1.3 ns and took 736 hold cells at the macros' inputs, and the one with the insertion delay led every macro by 1.53 to 1.73 ns with none (run record cts-1.3).
     - ``make hold-cells`` on the release layout counts no hold cell at an SRAM input, and the tree stage's lead report gives at least 1.5 ns for all twelve macros (run signoff-1.3).
     - closed


Spare cells, revision and resets (release 1.4)
----------------------------------------------

Release 1.4 adds clusters of spare cells, the ``REVISION`` register built from tie cells, a gate that holds every ``scan_out`` at 0 while ``test_mode`` is 0, and a core reset tree that repair leaves alone (NEATH-VFB design, sections Spare cells and Reset trees, and NEATH-VFB interface, sections Pins and Registers). The plan change was worked through before the RTL and flow were committed by a reviewer who wrote none of it, on the uncommitted change and its first build (synthesized, placed, routed and final databases and sign-off's extraction of the final one). The reviewer picked real nets at the core's east edge and in bank channel ``e0`` and measured each spare kind's distance from them, followed the spare ties, read the revision cells through synthesis and layout, timed the scan hold gates in both modes, and timed the core reset tree's recovery and removal at both corners on sign-off's extraction. Rows P1 to P10 are the faults shown.

The cases that gave no fault were the reach to a failing net (every spare kind within 32 um of ``read_data[0]`` of bank 0 and within 74 um of ``read_data[10]`` in channel ``e0``, every gate kind within 160 um of ``det_data[0]`` at the east edge, and 121 um from the ingest beside the keep-out), the spare tie nets, each of which stays within its cluster, so that freeing a spare's inputs takes metal cuts alone, the revision cells, all 16 of which synthesis keeps and whose used cells each drive one read multiplexer gate and nothing else, the scan hold gates (in shift 20.34 to 20.65 ns of setup slack at the slow corner and 3.05 to 3.09 ns of hold slack at the fast corner, in func no path to ``scan_out``), and the core reset tree at both corners (recovery +5.251 ns slow and +6.961 ns fast, removal +1.382 ns and +0.524 ns, against +0.819 ns of recovery in release 1.3 on the same report, with no slew, capacitance or fanout fault). Sign-off's equivalence, ``size``, ``structure`` and ``placement`` checks passed with the spare cells in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - P1
     - The reference model and the testbench still took address ``0x0F`` as unlisted and expected 0. Sign-off's bench check on the change failed 5 of 17 runs (``registers``, ``reset_engine``, ``reset_ingest``, ``reset_chip`` and ``irq_record``) with "address 0x0f reads 0x0114, expected 0x0000".
     - high
     - The model gives ``0x0114`` at ``REVISION`` and ignores writes to it. ``registers`` writes it and reads it back, and the reset runs read it in the first frame after ``rst_n`` and after each reset of ``CTRL`` (``tb/README.rst``).
     - Sign-off's bench check, 17 of 17 items with the new cases (run signoff-1.4), and on faulty copies of the RTL a ``REVISION`` of ``0x0113``, a writable one and one cleared by the resets each fail (``tb/README.rst``, Release 1.4).
     - closed
   * - P2
     - The reset tree report followed every cell without a clock pin, so below the core reset it passed the 19 gates that form the clock gates' enables and counted them as cells added by repair ("FAIL core reset tree: 692 buffers as built, 19 cells added by repair"). Its recovery figure was the setup slack of an enable path.
     - medium
     - ``flow/report_reset_tree.tcl`` follows buffers, inverters and delay cells alone, times the ``RESET_B`` and ``SET_B`` pins and counts the other loads apart (19 on the core reset).
     - ``make release-targets`` on the release layout: 789, 10 and 10 buffers as built and none added in the core, detection and ``rst_n`` trees (run signoff-1.4). On release 1.3's layout the same report fails with 900 cells added and +0.923 ns.
     - closed
   * - P3
     - A spare ``sg13g2_dfrbp_1`` has no scan input, so a register that a metal change takes from the spares runs outside every chain and the chip loses full scan, and the scan chain test exempted registers by their name alone.
     - medium
     - The spare registers are ``sg13g2_sdfrbp_1`` with ``SCD`` and ``SCE`` tied low. The scan chain test exempts a spare register only while its clock pin is on its cluster's tie net, and the spare check fails a spare input on any net but its own cluster's tie.
     - The scan chain test passes on the placed netlist with 302 spare registers outside the chains, and fails on a copy with one spare register's clock on a clock leaf ("not in any chain: spare_0_sdfrbp_1_0"). The spare check in ``make release-targets`` (run signoff-1.4).
     - closed
   * - P4
     - A spare register at the east edge could not stand in for a detection register in metal alone: the clusters held no ``sg13g2_tiehi`` (the nearest was 578 um from cluster 143) for a ``RESET_B`` held inactive, and 649 of the 712 core reset tree nets drove 8 pins, the fanout limit, so a spare register could not join a reset leaf. Its clock needs a spare inverter for the falling-edge registers there.
     - medium
     - Each cluster has one ``sg13g2_tiehi`` with no load. The kept trees' leaves take at most 7 reset pins. The plan gives the metal steps for taking a spare register into use (NEATH-VFB design, section Ties and keeping).
     - ``make release-targets`` finds every spare kind within 200 um of every logic cell and 151 ``sg13g2_tiehi`` in the place stage's list, and the kept trees' leaves drive at most 7 reset pins (run signoff-1.4). No change in metal was tried, so the steps themselves are untested.
     - closed
   * - P5
     - The floorplan check leaves the spare cells out of utilization. With them the placed rows hold 54.1%, over the 54.0% that the check allows the design (52% and 2 points).
     - medium
     - None that keeps both. The core was sized at RTL freeze from the synthesized netlist, and the spare count follows from the 200 um reach. The check judges the design's cells (53.4%) and prints the spare area apart, and the total with spare cells, 54.3%, stands in the README's open items.
     - ``make check-floorplan`` on the release layout prints both figures (run signoff-1.4).
     - open
   * - P6
     - The spare reach check marked 10 um squares as covered up to 19 squares from a spare, so a logic cell 209 um from the only spare of a kind passed.
     - low
     - Covered squares reach 18 steps, so that every point in them lies within 200 um of the spare. The spare list stays the place stage's record, which ``make`` remakes with the place stage, because the check also compares the final places and sizes with it.
     - A DEF with one spare inverter and a ``nand2`` 209.2 um away fails the check, and the same at 189.2 um passes. The check passes on the release layout (run signoff-1.4).
     - closed
   * - P7
     - The reset noise report stopped on the routed database ("no rise delay table for sg13g2_tielo/L_LO"), because the spare registers' ``RESET_B`` make their clusters' tie nets reset nets.
     - low
     - The report takes ``sg13g2_tielo``'s holding resistance, 1.45 kohm at the slow corner, from the kit's transistor netlist, as it does ``sg13g2_tiehi``'s (2.65 kohm), and judges those nets too.
     - ``make release-targets`` runs the report on sign-off's slow extraction of the release layout: 2,408 reset nets, none above 0.40 (run signoff-1.4).
     - closed
   * - P8
     - Equivalence takes ``scan_out`` off both sides and holds only ``scan_en``, so no proof covers the rule that ``scan_out`` is 0 while ``test_mode`` is 0, and the stated reasons described release 1.3.
     - low
     - Holding ``test_mode`` at 0 in equivalence would take every test-mode path out of the proof, so ``test_mode`` stays free there. The bench's ``scan_out`` monitor judges the rule in every run on the RTL and, through sign-off's gatesim check, on the synthesized and final netlists. The reasons in the sign-off configuration and the functional constraints are rewritten.
     - Sign-off's bench and gatesim checks run the monitor on the RTL and on the synthesized and final netlists (run signoff-1.4). A faulty copy of the RTL whose gate ignores ``test_mode`` fails it ("scan_out[3] is 1 at 374919.419 ns, after a change of scan_out, while test_mode is 0").
     - closed
   * - P9
     - The mix table said that one cluster also covers a register stage, an added enable and an inverted enable, while the release 1.2 change alone uses every register, ``a21oi``, ``nand2`` and inverter of a cluster.
     - low
     - The plan says that one cluster holds the release 1.2 change and one cell for each common fix that it does not cover, and that more takes the next cluster, within 2 x 158.5 um.
     - NEATH-VFB design, section Mix.
     - closed
   * - P10
     - No release check watched the revision cells, so a later build whose repair took a bit's net off its tie cell would leave a metal flip without effect.
     - low
     - ``scripts/check_revision.py`` in ``make release-targets`` requires the 16 cells fixed, each pair side by side in one row, each bit's net on the cell that the RTL's value selects with a load, and the other cell's output open.
     - The check passes on the release layout and fails when asked for ``0x15`` ("bit 0: u_high drives nothing") (run signoff-1.4).
     - closed

Queue full interrupt in metal (release 1.5)
-------------------------------------------

Release 1.5 changes the metal and via layers of release 1.4's final layout alone. It adds ``IRQ_STATUS`` bit 5 (queue full) and ``IRQ_ENABLE`` bit 5, passed to ``irq``, and reads ``REVISION`` as ``0x0115`` by moving bit 0 from its low to its high tie cell (NEATH-VFB interface, sections Registers and Requests that meet, and NEATH-VFB design, sections Spare cells, Revision cells, Reset trees and Crosstalk on reset nets). The change was worked through by a reviewer who wrote none of it, after the RTL patch and while the first version of the layout stage was written, on the RTL patch, the interface text and release 1.4's final database with sign-off's extraction. Every row was fixed in the stage or the bench before the release run. Slacks of existing paths are taken from that extraction. The new cells were then wired in the database in memory, from cluster 81 by the registers unit and cluster 94 by the detection queue, and timed with placement estimates for every net before and after. Those estimates read the worst path from the queue's pointers at +2.014 ns against +1.805 ns on the extraction, so the changes they give are quoted rather than their slacks alone. Rows Q1 to Q4 are the faults shown.

The cases that gave no fault were these. The clusters nearest the registers unit are 81 (145.5 um from ``irq_status[4]``, 154.0 um from ``irq_enable[4]``, 155.4 um from ``spi_read_data[5]`` and 255.8 um from ``irq``), 73 (19.7 um from the last gate of bit 5's read multiplexer), 88 (61.4 um from ``irq``) and 80. The reviewer's count found every cell that the change needs by the registers in one cluster, but the cells as the stage maps them need two ``nand4`` and three inverters, which no single cluster holds (run record eco-1.5). From cluster 81 the queue's state lies 1,057 to 1,070 um away at the write pointer, 1,149 to 1,182 um at the read pointer, 1,105 um at the gate that forms ``record_ready`` and 1,432 um at ``record_valid``, while ``detection_reset`` is 201 um away. Cluster 94 lies 127 um from ``write_pointer[3]`` and 953 um from cluster 81. On the extraction the existing paths hold +3.244 ns of setup into ``irq_status[4]``, +6.356 ns into ``irq`` and +1.668 ns into ``spi_read_data[4]`` at the slow corner, and +0.290, +0.313 and +0.184 ns of hold at the fast corner. The worst path from the pointers, ``read_pointer[2]`` to ``u_reduce.record[19]``, has +1.805 ns, because the read pointer is clocked from ``clk_det`` 4.878 ns after its edge. With the event formed beside the queue (row Q2) the path from the pointers to the new status register has +3.424 ns at the slow corner, and the new registers' hold is at least +0.245 ns at the fast corner, with +0.161 ns into ``spi_read_data[5]`` and +0.389 ns into ``irq``. The RTL patch gives the outcomes that the interface states for an event and a clearing write in one cycle (the bit stays set), for the first cycle after ``rst_n`` (the bit is 0 and ``record_valid`` is 0) and for each reset of ``CTRL``. The detection reset masks the event from the first edge after its write lands, and the engine reset can set the bit once more at that edge, since ``record_valid`` is a register that its clear empties there. The new status register can take the ungated leaf ``clknet_leaf_152__1437_`` (5 loads, 112 um), the enable register the configuration gate's leaf of ``irq_enable[4]`` (4 loads, 140 um), and each a core reset leaf of its own with 7 reset pins within 52 to 76 um, which then drives 8, the library's limit. The added load raises that clock leaf's slew at its loads from at most 0.068 to at most 0.087 ns and its arrival at ``irq_status[4]`` by 0.013 ns at the slow corner, and the reset leaf's slew from 0.061 to 0.069 ns. Scan enable leaves with free loads lie 52 to 110 um from cluster 81. The four chains hold 2,608, 2,608, 2,608 and 2,607 registers, so any chain keeps them within 0.1% of each other. Within 10 um of cluster 81 the only reset nets are its own tie nets. Within 10 um of the registers unit lie 32 reset nets, the kept nets among them over 300 um being ``_1488__tree_2_776_out`` (1,054 um), ``_1488__tree_1_764_out`` (842 um) and the ``rst_n`` trunk ``_1448__tree_root_trunk_2_out`` (1,071 um). Along the route from cluster 94 to cluster 81 run ``_1488__tree_2_781_out`` (1,125 um), ``_1448__tree_root_trunk_1_out`` (413 um) and ``_1448__tree_0_5_out`` (1,823 um) as well. Every one of them carries ``reset_tree_spacing`` and has a coupled dip estimate of 0.000 in release 1.4. The leaves that the new registers join (``_1488__tree_0_655_out``, 88.5 um and 0.010, and ``_1488__tree_0_654_out``, 211 um and 0.025) are below 300 um and take no spacing rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 26 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - Q1
     - The change carries an RTL patch alone. The reference model still gives ``REVISION`` as ``0x0114`` and holds ``IRQ_STATUS`` and ``IRQ_ENABLE`` in 5 bits, and the testbench requires ``0x0114`` wherever the registers are read. On the patched RTL, ``registers`` reads back ``IRQ_ENABLE`` and ``REVISION`` against that model, and no run fills the queue with the interrupt enabled, so no case of Requests that meet for bit 5 is tested.
     - high
     - Patches for the model and the testbench join the RTL patch. The model gives ``0x0115`` and six bits with the queue full event, and a run holds ``det_ready`` low to fill the queue and checks bit 5 and ``irq``, a clearing write during the wait, the detection and engine resets during the wait, and ``REVISION`` in the first frame after each reset.
     - Sign-off's bench check on the patched copy, and faulty copies in which a write during the wait clears bit 5 or the detection reset lets it be set, which must each fail. The model and bench patches of release 1.5 pass 17 of 17 on the patched RTL, and each of 16 faulty copies fails a run (``tb/README.rst`` in the patched copy). Sign-off's bench and gate-level checks on the ECO's netlist: run signoff-1.5.
     - closed
   * - Q2
     - The new logic's cone reaches the queue's existing nets, ``record_ready`` (``u_det_out._0573_``, an ``and2_1``) and ``record_valid`` (the register's own ``Q``), and a gate in cluster 81 taps them 1.1 and 1.4 mm away. In the trial this cut the worst pointer path by 1.153 ns (+2.014 to +0.861 ns in the estimate, about +0.65 ns on the extraction), the path from ``record_valid`` by 1.087 ns and from ``detection_reset`` by 1.410 ns, and put ``record_valid`` at a slew of 1.66 ns and the tapping gate's input at 1.80 ns, over the 1.5 ns limit.
     - high
     - The event is formed beside the queue and sent on one buffered wire. In cluster 94 an ``inv_1`` and a ``nand3_1`` take ``record_ready``, ``record_valid`` and the inverted detection reset already there, and the cluster's ``buf_4`` drives the 953 um to cluster 81. The stage takes a net that lies farther than a cluster's reach from the gate only through a spare buffer beside its driver. The trial then cost the pointer path 0.207 ns and gave no slew fault.
     - Sign-off's slack and electrical checks on the release layout, with the pointer path to ``u_reduce.record[19]`` reported before and after the change. The stage takes two clusters at most, so the event was not given a cluster of its own: it formed it in cluster 80, whose two gates stand 170 and 780 um from the nearest cells on the nets that they tap. On the layout no pin but the bond pads of the tool rows is over its slew limit, and setup in func at the slow corner is +0.908 ns against +0.936 ns in release 1.4 (run record eco-1.5, trial 3; run signoff-1.5).
     - closed
   * - Q3
     - ``make eco-signoff`` runs the board timing sheet, bank paths, hold cells and power breakdown but not ``make release-targets``, so nothing judges the kept reset trees, the reset noise with the new wires beside them, the revision cells or the spares on the release layout. Run as it is, the revision check would take ``0x14`` from the unpatched RTL, and the spare check would fail every spare taken into use. After the change 68 to 98 logic cells lie beyond 200 um of a free spare of each of the seven kinds whose last spare in cluster 81 or 94 it takes, against none before.
     - medium
     - The release layout gets the release targets: the three kept trees, the reset noise on its own slow extraction, the revision check against the patched RTL's value, and a spare check that exempts the cells that the change rewires and prints the reach over free spares. The reach then rests on the next cluster within 2 x 158.5 um, as the plan allows.
     - ``make eco-release-targets``, which ``make signoff`` runs after ``make eco-signoff``: the revision check at the patched RTL's value, the three kept trees' recovery, the reset noise bound on the ECO's extraction, the spare check with the used spares taken from the change report and the reach over the free spares at 400 um (2 x 200 um), and the layer-by-layer XOR. Without the used spares the spare check fails on them, and the XOR fails with Metal5 left out of its layers (run record eco-1.5). Run signoff-1.5.
     - closed
   * - Q4
     - Each new register joins the shortest chain after its nearest register, as in release 1.2's stage. With chain 3 shortest by one, the first register goes after a grid table register 438 um from cluster 81 and the second, with all four chains then equal, to chain 0 after one 678 um away. Chain 2 has ``records[10]`` 52 um away. In metal alone that gives each register scan wires of 0.44 to 0.69 mm to and from its neighbours, routed past the kept reset nets, for no gain in balance.
     - low
     - A new register joins the chain of its nearest register of the same clock and edge while the chains stay within 10%. After ``records[10]`` the trial gave +0.228 ns of hold at the new register's ``SCD`` and +0.130 ns at ``records[12]`` at the fast corner in mode ``shift``.
     - The scan chain test and the scan shift simulation on the release netlist, and sign-off's hold check in mode ``shift``. The nearest register alone gave -0.103 ns of hold at the fast corner into a grid table register (run record eco-1.5, trial 2), so the stage takes the nearest place at which the shift paths keep 0.10 ns. Both registers joined chain 2 beside the registers unit's registers (trial 3). Run signoff-1.5.
     - closed
