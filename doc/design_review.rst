NEATH-VFB design review
=======================

The plan was reviewed against the requirements twice before design work. Each finding below comes with the case that fails, and the plan in NEATH-VFB design carries its fix. Rows R1 to R10 are from the first review and S1 to S6 from the second. Rows D1 to D7 come from reading NEATH-VFB design and NEATH-VFB interface against the requirements.

No test or run has been made yet, so every row still waits for the test or run named in its last column. A row is closed when that test or run passes. Rows marked open also need a decision or a change to NEATH-VFB interface.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - R1
     - A group of +4 to +7 cells a scan reads segment 2 at age 5 from cells 44, 39, 34 and 29. Lane +7 needs words 0 and 1 and the others words 1 and 2, so a target at +7 loses cells 29 to 31 and scores 15 of 18. A group that straddles 0 fails at age 1.
     - high
     - A group is valid only when every age's offsets fit one word pair. Velocities are in quarter cells, the sequencer masks a lane that leaves the pair and sets a sticky grid error.
     - Targets at each group's edge velocities at cells 0 to 2 and 29 to 31 of a segment score 18 with the right hypothesis. A straddling group sets the grid error.
     - test to write
   * - R2
     - Data and ``det_clk`` launched on one ``clk_det`` edge leave their pads together (16 mA pad into 10 pF, 1.5 to 1.8 ns fast, about 4.1 ns slow). The host's 2 ns hold then fails by about 2.8 ns at fast and 2.6 ns at slow.
     - high
     - The output registers launch on the falling edge of ``clk_det``, half a period from the sampling edge.
     - Sign-off timing of ``det_*`` in ``func`` at slow and fast. A testbench monitor checks the host's setup and hold at each ``det_clk`` rising edge.
     - run to make
   * - R3
     - A reset synchronizer on SCK holds the SPI logic in reset over the first two SCK edges after ``rst_n``. The first frame loses its read bit and top address bit, and its write lands on another register.
     - high
     - The frame state is reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low. The interface gives the lead times from ``rst_n`` and ``spi_cs_n``.
     - A write as the first frame 100 ns after ``rst_n`` rises, read back. ``rst_n`` asserted in mid-frame.
     - test to write
   * - R4
     - A window line that ends after 100 cells has three words and part of a fourth. No pass starts, word 3 keeps data six scans old, and if it is line 255 the next scan waits forever for the old scan's last pass.
     - high
     - The ingest closes every window line, pads it with zeros and counts it in ``SHORT_LINES``.
     - Lines of 100, 31 and 0 window cells, one of them line 255 before a scan start, against the model.
     - test to write
   * - R5
     - The port drains one record per four cycles and a segment can give 32. A full queue cannot stop the seven or more groups already past S0, because no stall reaches twelve banks in one cycle, so their records are lost or mixed into the next segment.
     - high
     - Nothing after S0 stalls. Each segment goes to an emit buffer, and a segment starts only when the emit buffer has finished the segment before the previous one. Overload drops whole lines at the ingest, counted.
     - Every cell crossing, with ``det_ready`` low for random long spells and every record checked against the model. The workload's line_cycles at a sparse detection density.
     - test to write
   * - R6
     - The registers that the plan names take about 0.75 mm2 with the shifters, not 0.57, so 2270 x 2080 um gives 56%. Above about 32,500 cells at four lanes, three lanes come nearest 31,000 and a pass takes 172 cycles.
     - high
     - First outline 2350 x 2160 um, recomputed from trial synthesis. ``LANES`` is set from trial synthesis within 3 to 6, and the pass takes ``4 * ceil(128 / LANES)`` cycles. The sign-off goal of 128 cycles is locked, so with three lanes it stays pending.
     - Trial synthesis area and cell report per unit, the utilization check in CI, the workload's line_cycles.
     - open
   * - R7
     - The adder trees have no age-0 input. The ten read words are ages 1 to 5, and reading the newest slot would collide with the next line's writes during a stalled pass.
     - medium
     - A four-word newest-line register gives age 0 at S5. Its release rule is set by S1.
     - A target whose score needs age 0. A stalled pass with the next line arriving during it.
     - test to write
   * - R8
     - Window and thresholds are used on ``clk_vid`` but held on ``clk_core``. A threshold change from 0x40 to 0x3F can be seen as 0x7F for a sample, a window moved in mid-scan mixes two windows in one slot, and a grid rewritten during a pass mixes velocities in a group.
     - medium
     - Settings cross as a held copy and apply at the next scan start. The valid bits are cleared by S2, and grid writes are refused while the engine runs. The crossing is refined by D3.
     - Each setting written in mid-scan and mid-pass, against the model. The crossing listed as qualified by the clock-domain check.
     - test to write
   * - R9
     - At 20 MHz the read value has 25 ns from the last address bit to the first data bit, and the request through two core flops plus the load takes up to 26.4 ns, so a read can return old or mixed bits.
     - medium
     - One turnaround byte between address and data, and a synchronized acknowledge qualifies the value on the SPI side. The round trip then has four SCK periods to spare.
     - Reads at 20 MHz, with random SCK phase, of a register that changes every cycle.
     - test to write
   * - R10
     - Turned by R270 a macro is 191.34 um wide, so the east outer column at W - 191 ends 0.34 um outside the core and is illegal.
     - low
     - The column is placed at W - 191.34 um, snapped to the placement grid.
     - The floorplan check in CI.
     - run to make
   * - S1
     - The next line could replace word ``w`` of the newest-line register once segment ``w`` was issued at S0, while the segment's last groups still take age 0 at S5 five cycles later.
     - high
     - Word ``w`` of the next line replaces the register only after the last group of segment ``w`` has passed S5. The engine signals the release.
     - The next line queued behind a pass stalled by ``det_ready``, against the model.
     - test to write
   * - S2
     - The valid bits were cleared at the SPI write of a window or threshold, but the ingest took the change only at the next ``vid_sos``. The scan in progress, taken with the old settings, was then counted as valid.
     - medium
     - The first entry of the first scan with the new settings carries ``clear``, and the history clears every valid bit when it arrives. Records resume in the sixth scan counting that one.
     - A threshold written in mid-scan. The first record comes in the sixth scan after the change (scan number 5) and none before.
     - test to write
   * - S3
     - A host stall of about one scan fills the ingest queue, and the words that get through carry only line and word tags. Lines of two scans then land in one slot.
     - high
     - Each entry carries a count of scan starts since the previous entry (0, 1, or 2 and more). The history rotates on 1 and clears every valid bit on 2 or more.
     - ``det_ready`` held low for about one scan and for about two scans, with the history and records checked against the model.
     - test to write
   * - S4
     - ``func`` treats the domains as asynchronous, and a ``shift`` mode with ``scan_en`` held at 1 removes the functional paths, so capture paths between domains were timed in no mode. A hold miss between separately built clock trees could fail patterns on good dies.
     - medium
     - Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so shift and capture paths are both timed on ``clk_scan`` for setup and hold at both corners.
     - Sign-off timing in ``shift`` at slow and fast.
     - run to make
   * - S5
     - It was open whether a line that never arrived gets a pass. With passes, older scans could still give records for lines never received, and 55 passes would take about 18 line periods and drop good lines.
     - medium
     - Absent and dropped lines are written as zeros, two words a cycle, with no pass and no records. The ingest queue holds 16 entries, enough for the longest fill of 255 lines.
     - A scan restarted right after window line 0 with 40 MHz video, with no line dropped. A line dropped in mid-scan reads as zeros.
     - test to write
   * - S6
     - A falling-edge register after a rising-edge register in a chain takes the same bit on one shift pulse, so the bit it captured is lost.
     - high
     - Falling-edge registers are placed at the scan-in end of each chain, ahead of every rising-edge register.
     - The scan shift simulation checks each chain's exact length and unloads a distinct preset value from every register.
     - test to write
   * - D1
     - NEATH-VFB interface states that four adjacent quarter-cell velocities of one sign always make a valid group. ``vr`` = 24 to 27 gives age-5 offsets of 30, 31, 33 and 34 cells, which straddle cell 32. Of the 64 groups that begin at ``4m``, those with ``m`` = -26, -13, -11, -7, 6, 19, 21 and 25 fail, so a grid built on that sentence loses hypotheses at 6 to 6.75 cells a scan and others.
     - medium
     - NEATH-VFB design lists the failing groups. The interface sentence must be corrected, and test grids take their groups from the 56 valid ones.
     - A group at ``vr`` = 24 to 27 sets the grid error. The full reference grid sets none.
     - open
   * - D2
     - The falling-edge registers at the scan-in end sample ``scan_in`` and ``scan_en`` at the falling edge of ``clk``, 20 ns from the rising edges. The interface lets both inputs change anywhere from 2 ns to 30 ns after a rising edge at 25 MHz, so a tester that meets it can change them right at that falling edge.
     - high
     - Proposed: the tester changes ``scan_en`` and ``scan_in`` only from 2 ns to 10 ns after a rising edge, with input delays of 2 ns and 10 ns in ``shift``. The other way is to select the test clock after the inversion, so that test mode has no falling-edge registers.
     - Sign-off timing in ``shift`` from ``scan_in`` and ``scan_en`` to the falling-edge registers. The scan shift simulation with inputs changing at the latest allowed time.
     - open
   * - D3
     - Settings crossing with a plain toggle. With ``vid_clk`` stopped, two writes in successive frames flip the toggle back and are never seen. Below about 2 MHz a second write can change the held data while the ingest takes it.
     - medium
     - The held copy is loaded only after the previous transfer is acknowledged, and a setting written meanwhile is sent after the acknowledge. The interface's figure of about 4 ``vid_clk`` and 4 ``clk`` cycles then holds only for a single write.
     - Two setting writes with ``vid_clk`` stopped, then video. The next scan uses both settings.
     - open
   * - D4
     - If the detection reset asserts the output registers asynchronously, ``det_valid`` falls on a ``clk_core`` edge, which is also where ``det_clk`` rises. At the pins that lands inside the host's 4 ns setup window.
     - low
     - The detection reset acts at a falling edge of ``clk_det``, like any other change of the outputs. The interface's "at once" must read "at the next falling edge of ``det_clk``".
     - The detection reset written at every ``clk_core`` phase during traffic, with the host-window monitor of R2.
     - open
   * - D5
     - NEATH-VFB interface says ``det_clk`` runs whenever ``clk`` runs. A divider without reset leaves ``det_clk`` unknown in the four-state reset simulation, and a divider with reset stops ``det_clk`` while ``rst_n`` is low.
     - low
     - The divider is reset with the core. The interface must say that ``det_clk`` is low while ``rst_n`` is low and until the core's reset synchronizer releases.
     - The four-state reset simulation (no control output unknown after reset).
     - open
   * - D6
     - The units of the plan hold about 9,500 registers at four lanes (bank registers 1,668, grid table 2,048, lane inputs 1,536, ingest queue 1,232, age registers 640, others about 2,400), not 5,000. The cells then come near 1.0 mm2, and at 2350 x 2160 um the utilization is about 57%.
     - medium
     - None beyond the outline formula, because trial synthesis sets the area. The height stays 2160 um and the width follows up to an aspect of 1.25 (2570 um at 1.0 mm2). ``LANES`` and the locked goal are as in R6.
     - Trial synthesis register and area report per unit, the utilization check in CI.
     - open
   * - D7
     - The ingest writes one word a ``vid_clk`` cycle, and every window line yields four words. Window lines of two samples each at 40 MHz owe two more words each line while the queue itself stays empty, so a room check on the queue alone accepts every line and the owed words grow without bound.
     - low
     - The room check at a line start counts the words still owed by earlier lines as used.
     - A run of lines of 1 to 3 samples. Each line is either dropped and counted or written whole.
     - test to write
