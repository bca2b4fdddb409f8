Mallet-CSB design review
========================

The plan was reviewed before design work by people who had no part in it. They
had only the requirements and the plan, worked concrete cases through it step
by step, and reported only the faults that they could show with a failing case.
A second reading added five cases (S1 to S5), and the first workload run one
more (W1). The change review of refresh pacing, after release 1.0, added the P
rows, and the change review of power and area recovery for release 1.2 (clock
gates on the register files and enable registers, spare cells) added the G
rows. The change reviews of release 1.3 and of the 1.2 GHz grade have tables
of their own below, and the rows S1 to S3 of the 1.2 GHz grade are not those
of the second reading. Each finding led to the fix shown, which *Mallet-CSB
design plan* now states as a rule of the design, and the testbench run or
check named with it covers it. R4 is fixed only within the change-rate
ceiling, and above it the requirement stays missed. Smaller findings went into the plan directly: the threshold select
moved to the add stage, the first utilization estimates were corrected to 52%
and 54%, and the round-robin pick spans the 64 groups of one mirror macro.

.. list-table::
   :header-rows: 1
   :widths: 5 17 32 8 24 14

   * -
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word is read on the edge at which its other half is written
     - An event to queue 0 is issued in lane 0 and an event to queue 4, the
       other half of the word, four cycles later. Its read meets the first
       write, and the undefined data corrupts the depth, profile and level of
       queue 4.
     - high
     - A lane holds a candidate for one cycle when its word address equals
       the address written on that edge. The mirror avoids the hazard by its
       slot rule (S1).
     - ``word_pairs``, ``scanner``
   * - R2
     - Clamping the depth at zero makes the count depend on event order
     - Queue 0x805 holds 0, and pipe 2's dequeue of 4 is applied before pipe
       0's enqueue of 4, which waits behind a blocked head. The clamp leaves 4
       where the true depth is 0.
     - high
     - The depth is 19 bits signed and deltas are added without clamping. The
       quantizer reads a negative depth as 0.
     - ``ordering``
   * - R3
     - Head-of-line blocking caps the event rate below eight per cycle
     - Under uniform load the single dequeue head of a bank loses the lane
       arbitration in about 11% of cycles, and the link settles near 0.89
       events per cycle, about 7.5 in all.
     - high
     - Each bank input holds one queue per lane with lane credits, and each
       enqueue link buffer holds one queue per destination bank.
     - ``workload`` (``events_per_cycle``)
   * - R4
     - The change path has a rate ceiling and a wait that the staleness budget
       left out
     - With tight thresholds each event changes a level, 2 changes per cycle
       per bank against one mirror write per cycle that the flag clears share.
       Changes wait 30 to 60 cycles and staleness reaches 304 to 335 cycles.
     - medium
     - Each mirror macro has a fixed slot every fourth cycle, so changes
       sustain 0.75 per cycle per bank. The bank has 16 change queue entries
       and the budget is 301 cycles. This holds only within the ceiling. Once
       more than three events in eight change a level, the block takes fewer
       events than the pipes send and changes arrive later than 320 cycles
       after their events, so the staleness and event-rate requirements are
       missed above the ceiling (pending item ``full_load_staleness``).
     - ``workload`` (``staleness_max_cycles``), ``ceiling``, ``make
       full-load``
   * - R5
     - Credits cannot be withdrawn after a core reset alone
     - A pipe holds all 8 credits when the core reset is asserted. The block
       grants 8 more after the sweep, and the surplus events of the pipe are
       dropped at the next back-pressure.
     - high
     - Each link has a ``ready`` output, low until the sweeps have finished.
       The sender holds its credits at 0 while it is low and receives 8 after
       it rises.
     - ``core_reset``
   * - R6
     - A ring write during the reset sweep is lost or revives old data
     - A profile write to queue 40 reads its word before the sweep clears it,
       and the lane then writes the old depth back with the new profile.
     - high
     - The core side takes no ring request until its sweep has finished, and
       earlier accesses complete with status error.
     - ``core_reset``
   * - R7
     - A stage on the long paths alone breaks equal latency
     - A stage added only from pipe 0 to bank 2 makes that path 8 cycles while
       a dequeue to bank 0 stays at 7. The longest path is in fact the
       diagonal from pipe 1 to bank 2, about 400 um.
     - medium
     - A stage added for wire length goes on all 20 event paths.
     - ``latency`` (both latency figures)
   * - R8
     - The IR-drop split gives the top too little
     - At 1.7 to 2.0 W/mm2 over the banks and bumps 50 um apart, the top's
       drop is 1.4 to 1.6% with pad-sized feeds and near 3% with single feed
       points, against a share of 1.75%.
     - medium
     - The top gets 2.0% and each partition 0.5%, with each bump given as a
       pad-sized group of feed points.
     - the IR check at each level in sign-off, the summed-drop script
   * - S1
     - A scanner read can meet a change write, and holding it moves its slot
     - A scanner read of group 9 in macro 1 meets a change write to group 9.
       Held for a cycle, the read leaves its slot for a change-write cycle,
       and neither the 0.75 ceiling nor the 64-slot wait holds.
     - high
     - The slot edge carries only the clear of the previous read, and that
       group is excluded from the pick or refresh of the slot.
     - ``scanner``
   * - S2
     - Idle queues keep a wrong level after threshold changes
     - Queue 7 sits idle at 5,000 cells while software lowers its profile's
       thresholds below that depth, and no event recomputes its level.
       Thresholds that reset to 0 would likewise leave every queue that saw
       traffic at level 7.
     - medium
     - A threshold or hysteresis write makes the bank requantize all 1,024
       queues, restarted by another such write. Thresholds reset to 262,143.
     - ``requantize``
   * - S3
     - A core reset leaves the counters offset unless the senders flush
     - Queue 0x123 holds 500 cells when the core reset is asserted, and its
       counter restarts at 0. When the pipe dequeues those cells the counter
       stays 500 below the true depth.
     - high
     - At a core reset the pipes empty their queues and the senders discard
       unsent deltas, as a duty tied to ``ready``.
     - ``core_reset``
   * - S4
     - Consecutive ring accesses to one station collide
     - Two writes to station 2 arrive in consecutive ring cycles while the
       first is still in the crossing. The second is lost or overwrites the
       first, and the ring reports neither.
     - medium
     - A station holding an access returns further requests to it with
       status busy, and the master repeats them. Completed words go into the
       first empty slot.
     - ``registers``
   * - S5
     - A stale acknowledge completes a new access after a ring reset
     - A ring reset arrives while a profile write waits for a stalled lane.
       The station takes a new threshold write, and the late acknowledge of
       the old write completes it with the old result.
     - high
     - After a ring reset each station confirms with its core side, by a
       flush handshake of its own, that no access is left, and answers status
       error until then.
     - ``ring_reset``
   * - W1
     - A link queue blocks behind a lane without credits
     - In the workload run a dequeue link spreads its events over the four
       lanes of its bank. When one lane stalls on level changes, the head of
       the single link queue waits for that lane and the events for the other
       three wait behind it. The dequeue links lost 1.6% of their events
       (7.874 events per cycle in all).
     - medium
     - A channel sends its oldest entry whose lane holds a credit, in order
       within each lane (7.984 events per cycle).
     - ``workload``
   * - P1
     - One refresh count over all flits starves mirror macros
     - With one count of flits since the last refresh and a gap of 3, a
       refresh is allowed in every fourth flit. Every fourth flit is a slot of
       the same macro, so the groups of the other three banks are never
       refreshed. At a gap of 1 two macros are never refreshed.
     - high
     - Each mirror macro counts its own slots since its own last refresh
       read, and a refresh read clears only that count.
     - ``scanner`` (each macro's spacing at gaps 1 and 255), the slot check
       of every run
   * - P2
     - Refresh records come in bursts
     - With a gap of 1 on an idle switch, the four macros count from the same
       slot, send refresh records in four consecutive flits and then four
       flits with no record. A pipe that plans for one table write in every
       second flit gets four writes in four cycles.
     - medium
     - The interface bounds refresh records at four in any
       4 x (``REFRESH_GAP`` + 1) consecutive flits and states that the four
       can be consecutive, and the pipes budget for a burst of four.
     - ``scanner`` (bursts of four at a gap of 1)
   * - P3
     - Empty flits contradict the interface and the testbench
     - With a gap of 1 and nothing pending, every other slot of a macro
       carries no record while refresh is enabled. The interface said that
       such a flit is sent only with refresh disabled, and the testbench
       failed every empty flit while refresh was enabled.
     - medium
     - The interface allows a flit with no record in a slot whose refresh is
       disabled or held back by the gap. The testbench follows the count of
       each macro and fails an empty flit only in a slot that may refresh,
       and a refresh record only in one that may not.
     - the slot check of every run, ``registers``, ``scanner``
   * - P4
     - An ECO by whole fan-in cones, in a flow that lays every level out
       again
     - A new synthesis names its cells afresh, and the cones of the scanner's
       pending bits and pointers hold most of the scanner, so copying the
       changed registers' cones replaces the scanner. A flow that runs every
       stage from synthesis lays out the bank and the top again, although
       only the broadcaster changed.
     - high
     - The bank's and the top's layouts are taken from release 1.0 as built
       from its commit. The broadcaster's patch adds only the new registers
       and their logic, gates the refresh read where the scanner decides it
       and patches the read data and status of 0x2004 at their registers.
     - ``[frozen]`` and ``equiv`` in the broadcaster's sign-off (run 9)
   * - P5
     - Hold after the ECO
     - New flip-flops on clock leaves next to released ones, and rerouted
       nets, can take a released path under the hold margin, and a repair of
       the whole design pads and resizes paths that met it.
     - medium
     - Released cells stay dont-touch, and hold repair pads only the ends
       under 6 ps. The sign-off reads +4.4 ps at FF against +4.3 ps in
       release 1.0, on the same port path of the ring input.
     - sign-off timing of the broadcaster and flat timing (run 9)
   * - G1
     - The clock tree stage would stop on, or undo, the macro clock gates
     - The stage takes every macro clock pin off its net, looks for the
       registers on the net of the first pin and hangs both pins beside the
       nearest register's leaf. Behind their own gates, ``rclk`` and ``wclk``
       each sit alone on their nets, so no register is found and the stage
       stops. Patched to take any register, it puts both pins back on one free
       leaf, the gates drive nothing and equivalence fails on the macro's
       clock.
     - high
     - Each macro gate is the leaf. It is sized to ``ICGx8DC_ASAP7_75t_L``
       and placed next to its macro's clock pin. Its clock input comes off the
       net before the tree and is connected afterwards beside the leaf buffer
       of the nearest register that shared its clock net. In the broadcaster
       the gates then move to a ``BUFx12f`` of their own beside the tree's
       root, so that the macro clocks lead the registers and the macros' hold
       costs fewer delay cells (run 14).
     - ``scripts/check_macro_clocks.py`` in CI, which must first fail its bad
       netlist, and the macro clock pins' arrival in the clock report of each
       partition
   * - G2
     - A gate enabled by a valid and the reset loses the reset sweep
     - The lane's write register takes the sweep addresses while
       ``sweep_write`` is high, for 128 cycles after a core reset, with
       ``sum_valid`` at 0. Gated by ``sum_valid || !rst_n``, every sweep write
       goes to one stale address, and the testbench fails with words of a
       macro left unwritten. The write register of a mirror port has the same
       hazard in its sweep and clear branches.
     - high
     - A gate's enable is the register's whole load condition, never a part
       of it (``sum_valid || sweep_write`` in the lane, ``sweep_write ||
       decide || pop`` in the mirror port).
     - the reset sweep check of every testbench run, ``equiv`` and ``rtl`` in
       sign-off
   * - G3
     - The gate's delay falls on paths that are already on budget
     - The bank's macro read enable is ``issue``, which comes out of the
       arbiter's logic. As a gate enable it needs 41 to 52 ps of setup at SS
       against a clock that arrives a gate delay ahead of the macro pin, which
       takes 15 to 35 ps from an arbiter stage with +21.3 ps of slack. Balanced the other way,
       the macro pin arrives late and its inputs lose hold. Gates on the flit
       stages and update port registers save nothing, because these load in
       every cycle, and move the port registers off the mean clock arrival.
     - high
     - The macro read gate is enabled from registers only by a superset of
       ``issue`` (high in 53.4% of the cycles at the workload against 53.3%),
       and the exact enable stays on the macro pin. Registers that load in
       every cycle and port registers are not gated. The top's power target
       of 150 mW rests mainly on the macro gates, about 55 mW at the
       workload's rates.
     - setup and hold of the bank at sign-off, the clock-arrival check of
       ``make measure``, the gating check among the sign-off's slack items
   * - G4
     - Shift-mode hold through the new gates is not timed by the flow
     - The flow times only the functional constraints, which hold
       ``scan_en`` at 0, so no shift path is timed or repaired. Sign-off
       times mode ``shift`` at FF, where a chain link from an early branch of
       the tree to a late one misses hold.
     - high
     - Every repair stage times with ``scan_en`` free and a false path from
       its port, so the shift paths and the gates' test enables get hold
       repair. Chains keep the registers of each gate together, because on
       the first bank layout all 1,121 shift hold buffers sat on the 3,761
       links between different clock nets and none on the 1,195 links inside
       one.
     - the mode ``shift`` of every sign-off run at FF, the scan shift check
   * - G5
     - Spare flip-flops break stitching, constraints and equivalence
     - A spare scan flip-flop with its clock tied low stops the stitching,
       which finds it clocked by neither clock. Left out of the chains, it is
       an unclocked endpoint for the constraint check and a register that the
       synthesized netlist lacks, for ``equiv`` and ``rtl``.
     - high
     - Spare cells are combinational only, with tie cells, inserted after the
       scan swap, dont-touch and named ``spare_*``. Their outputs drive
       nothing, so the sign-off's structure check finds no constant output at
       them, and an allowance for them would match nothing and fail. A change
       that needs a new register is not a metal-only change.
     - sign-off with the spares in place, the generated table of spare cells

Surviving mutants of release 1.0
--------------------------------

The mutants check of release 1.0 left nine mutants that no testbench run told
from the design. Five of them now fail a run. Four change no output of the
block, and ``tests/surviving_mutants_equivalent.py`` proves them equivalent to the
design. Mutants 96 and 107 of the broadcaster are numbered 97 and 108 in the
draw after the refresh pacing change.

.. list-table::
   :header-rows: 1
   :widths: 12 34 40 14

   * - Mutant
     - Change
     - Sequence or proof
     - Run
   * - csb_bcast 94
     - Station 5 loads the access read data into its result in every cycle
       but the one that ends an access.
     - Reads of ``CONTROL``, each crossed by a core reset 52 to 66 cycles
       after the send, at four phases of ``ring_clk`` against ``clk``. A read
       that ends in error must carry data 0, and the mutant returns the data
       of the read before.
     - ``core_reset``
   * - csb_bcast 96
     - Station 5 inverts its capture, so a result taken just before a core
       reset survives it.
     - The same reads. A reset within 58 cycles of the send comes before the
       ring side takes the result (61 cycles at the earliest phase), so the
       read must end in error.
     - ``core_reset``
   * - csb_bcast 107
     - Station 5 takes the error bit of the result in every ring cycle.
     - The same reads. A reset just after the ring side has taken a good
       result turns it into an error that carries the read data.
     - ``core_reset``
   * - mallet_csb 13
     - The reset sweep of bank 2 visits its words as 8, 1, 10, 3 and so on,
       and still clears all 128.
     - Every reset sweep must write the words of each macro in rising
       address order.
     - every run
   * - mallet_csb 27
     - The mirror macro of bank 3 in the broadcaster is written on the
       falling edge of ``clk``.
     - Every macro write must carry the time of the last rising edge of
       ``clk``.
     - every run
   * - csb_bank 99
     - The station of bank 0 captures in every idle cycle, without waiting
       for the request.
     - Proof that the station drives the ring and ``access_valid`` as the
       design does, and the same access fields while ``access_valid`` is high,
       that the design holds the fields until ``access_done``, and that the
       bank registers read them only then.
     - proof
   * - csb_bank 107
     - The station of bank 0 loads its write data register in every cycle.
     - As for csb_bank 99.
     - proof
   * - mallet_csb 29
     - The enqueue channel of pipe 3 to bank 1 marks the lane of entry 0
       instead of entry 2 as waiting. Entry 0 is valid whenever entry 2 is,
       and a bypass needs an open lane, which no waiting entry can have.
     - Proof on ``csb_top_channel`` alone.
     - proof
   * - mallet_csb 100
     - The registers of bank 3 load the profile register number in every
       cycle but the one of a profile write.
     - Proof that the registers write the same profile values for every
       access that the station can present, with the proof that the station
       holds the fields and ``access_valid`` until ``access_done``.
     - proof

The station proofs assume 4 or 5 rising edges of ``clk`` between two of
``ring_clk``, as 833 ps and 4.0 ns give (4.8 periods of ``clk`` in one of
``ring_clk``), and as 941 ps gave (4.25). With free clocks they fail for both
csb_bank mutants, on runs in which ring resets follow each other within a few
cycles of a fast ``ring_clk``. The equivalence checker ended these station
and register proofs after 15 minutes without a relation between the
registers, so they run in Yosys and ABC (signal correspondence, then
reachability) from a start of zeros. The channel proof runs in the
equivalence checker. The script also takes two mutants that are not
equivalent, ``capture_inverted`` and ``lane_waiting_entry0_reads_entry2``,
and fails on each.

Surviving mutants of release 1.2
--------------------------------

The testbench was locked for release 1.2, so its survivors got their tests and
proofs in release 1.3. One is caught now, and three are proved equivalent by
``tests/surviving_mutants_equivalent.py`` (Yosys and ABC on this tree, since
the equivalence tool left the largest without an answer) and stay survivors of
the check, whose own proof does not settle them.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Release 1.3
   * - mallet_csb 108
     - The write pointer of one input queue of bank 3 ignores the core
       reset.
     - Caught by the ``core_reset`` run, which now fills every lane of every
       bank between three core resets, so every input queue's pointer stands
       off slot 0 at a reset with events to follow. The scoreboard sees a
       counter written with a depth that the reset should have dropped.
   * - mallet_csb 7
     - The clock of one input queue slot's clock gate in bank 3 is inverted
       at the gate.
     - Proved equivalent at the top. The slot loads the same values half a
       cycle early, which shows only if a lane queue of 4 entries takes a
       fifth event as its head leaves. The proof shows that the arbiter grants
       only offered heads, that the top's channel with its 4 credits a lane
       never leaves more than 4 events of a lane in the bank's input register
       and queue, and that under these bounds the mutated input block gives
       the same heads and credits. Without the credit bound the last part
       fails, so a source of ``csb_bank`` that ignores its credits would see
       the mutant. The wiring from the arbiter's grants to the input block
       and from the channel to the bank was read, not proved.
   * - mallet_csb 103
     - The profile write condition of bank 3's registers is inverted.
     - Proved equivalent, as the profile register survivor of release 1.0,
       on this tree.
   * - csb_bank 100
     - The request synchronizer of the bank's ring station is stuck at 1 in
       the capture condition.
     - Proved equivalent, as the station mutants of release 1.0, on this
       tree, with 4 or 5 rising edges of ``clk`` between two of ``ring_clk``,
       as 833 ps and 4.0 ns give, and 941 ps before them.

Surviving mutants of release 1.5
--------------------------------

The testbench of release 1.5 adds the checks of the three port faults, among
them reads at stations 0, 3 and 5 crossed by a one-cycle core reset before and
after the acknowledge. With a station's capture inverted, such a reset after
the acknowledge lowers ``core_ready`` and the inverted capture writes status
error into the held result, so the ``core_reset`` run catches the broadcaster's
mutant that survived release 1.4 (its mutant 101, drawn as 100 in release 1.5).
The survivors of run 22 are these.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Release 1.5
   * - csb_bank 100
     - The request synchronizer of the bank's ring station is stuck at 1 in
       the capture condition.
     - Proved equivalent by ``tests/surviving_mutants_equivalent.py`` on the
       RTL of release 1.5, with 4 or 5 rising edges of ``clk`` between two of
       ``ring_clk``, as in release 1.3.
   * - mallet_csb 7, mallet_csb 103
     - As in release 1.3.
     - Proved equivalent as in release 1.3. The proofs read files that
       release 1.5 leaves unchanged, apart from the station, whose proof was
       run again.

The broadcaster has no survivor. ``capture_inverted`` and
``lane_waiting_entry0_reads_entry2`` still fail their proofs, as they must.

Metal-only change of release 1.3
--------------------------------

The change review of release 1.3 took the metal-only change as the plan first
gave it and found the three faults below, each with a failing case. Each fix
is now a rule of *Mallet-CSB design plan*, section "Metal-only change (release
1.3)", and the check named with it covers it. The review found the following
sound:

* the clock gate of ``REFRESH_GAP`` opens in reset through ``!reset_n``, so
  bits 0 and 1 do load 1,
* a ring reset leaves the register alone,
* the scanner reads the register's next value, so the first refresh of each
  bank comes in its fourth slot,
* spare groups of the needed kinds stand within about 20 um of both stations.

.. list-table::
   :header-rows: 1
   :widths: 5 17 32 8 24 14

   * -
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The broadcaster's ECO views would lay the top out again
     - Every stage of the top, from synthesis to its hold ECO, is keyed on the
       contents of the broadcaster's views in ``build/csb_bcast/``. An ECO that
       writes its views there makes the top synthesize and lay out anew, so
       the top's start is no longer release 1.2 and the frozen base layers
       fail. Written elsewhere and nothing more, the views are missed by the
       top's GDS merge, which still takes the release 1.2 broadcaster, and by
       its sign-off, which times the old views.
     - high
     - The ECO writes into ``build/eco/<level>/`` under names of its own. The
       top's ECO stage, GDS merge and ECO sign-off read the broadcaster's ECO
       views from there, and every release 1.2 database is built before any
       ECO view exists.
     - ``frozen`` at the top, the run record's digest of the broadcaster GDS
       merged into the top against the broadcaster ECO's GDS
   * - M2
     - The low byte of ``ID`` is not in the identifier term
     - ``csb_top_regs`` keeps only the upper half of the identifier, as a
       flag. Synthesis folds the low half, 0x4201, into the D logic of
       ``read_value[15:0]``. An edit at the identifier term changes bits 16
       and 17, and a fix after the registers fails equivalence at
       ``read_value[0]`` and ``read_value[1]``.
     - medium
     - The ECO points are the D inputs of ``read_value[0]`` and
       ``read_value[1]``, each given an XOR with ``is_id``. The RTL patch
       changes the constant only.
     - ``equiv`` and ``rtl`` of the top's ECO configuration, the patched
       testbench's read of ``ID``
   * - M3
     - The frozen start must be a file that the sign-off reads
     - The flow's databases are the layout tool's, which the sign-off does not
       read, so a frozen start that names one cannot run and fails. A second
       top stage writing ``eco.*`` would also overwrite the top's release 1.2
       hold ECO, which is the true start.
     - medium
     - The starts are copies of the broadcaster's ``final.def`` and the top's
       ``eco.def``, taken before the ECO. The ECO stages write files of their
       own names, and ``files.def`` of each ECO configuration names them.
     - ``frozen`` in each ECO configuration

1.2 GHz grade (release 1.4)
---------------------------

The change review of the 1.2 GHz grade took the plan of release 1.4 and found
the three faults below, each with a failing case. Each fix is now a rule of
*Mallet-CSB design plan*, sections "Port budgets" and "1.2 GHz grade (release
1.4)", and the run named with it covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 17 32 8 24 14

   * -
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Top port budgets taken as a share of the period shrink the chip's part
     - Scaled with the period as the partition budgets are, the top's 470 ps
       at 941 ps become 416 ps at 833 ps. The chip keeps its floorplan and
       its wires to the pipes, which were built against 470 ps, so a link
       wire that uses its full budget fails in the chip by 54 ps while the
       block's sign-off passes.
     - high
     - The top's port budgets stay 470 ps in ns (1,600 ps on the ring), and
       the block closes in the 363 ps that remain inside. Only the partition
       budgets are shares of the period.
     - the sign-off's ``sdc`` and slack checks (run 21)
   * - S2
     - New outlines would move the partitions under the chip
     - Larger and faster cells raise the cell area. Outlines resized to it
       move the partition pins, places and channels, so the chip can't take
       the new views in place. Kept outlines with no bound let utilization
       climb on partitions whose global routes already ended 1 track over at
       941 ps.
     - medium
     - The outlines, pins, partition places, macro places and grids stay those
       of release 1.3. The starting utilization is at most 53% (bank) and 55%
       (broadcaster), and the placed cell area without spare cells at most 5%
       above release 1.3's at each level.
     - the die goals, the floorplan check on the kept outlines and the area
       goals (run 21)
   * - S3
     - The top's scan outputs miss setup in mode ``func``
     - At 941 ps the worst path across a partition boundary ended at
       ``scan_out[54]`` with +71.6 ps, wired from a bank register to the west
       edge with no register in the top. At 833 ps, with 470 ps outside, it
       would have about -36 ps, and setup of the top and of flat timing in
       mode ``func`` would fail.
     - high
     - The scan ports of the core chains get a budget of their own in mode
       ``func`` at every level, 208 ps (a quarter of the period). In that mode
       the chain ends carry nothing that is captured, because the scan
       multiplexers pass functional data and the chip's test logic takes the
       scan outputs in mode ``shift`` alone.
     - setup of mode ``func`` at the top and in flat timing (run
       21)
