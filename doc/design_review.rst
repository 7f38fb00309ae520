Design review
=============

The plan was given, with the requirements alone, to reviewers who had no
part in it. Each took one kind of failure (ordinary operation, limits and
mode changes, budgets) and worked concrete cases through the plan. Every
fault below was reproduced by reading, and the plan and the specification
now carry its fix. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank that reads at cycle 1, captures at 2 and writes at 3 puts the
       write on a read slot when reads and writes alternate, so neither one
       operation every two cycles nor a single forward works.
     - serious
     - Read at t (even), capture at t+1, write-data flop at t+2, write at
       t+3 (odd). The next read at t+2 forwards from the write-data flop on
       a row match.
     - Pipeline model. Bench run ``merge`` with
       ``bank_update_interval_cycles``.
   * - R2
     - Window of 64 full, link 0 fails number 0, both builders request 64,
       the allocator walks and retries forever and nobody resends number 0.
     - serious
     - A request outside the window is refused at normal latency and closes
       the A-MPDU. Retries go first and need no grant.
     - Message model (deadlock). Bench run ``window``.
   * - R3
     - A WALK on the grant path makes an uncontended grant take 11 or 12
       cycles.
     - serious
     - Walks run in the background, after each merged report, after each
       SET and near the window's end.
     - ``grant_latency_cycles`` in ``workload``. Bench run ``window`` (window of two).
   * - R4
     - A RETRY slot loaded into ``rty`` is resent locally before the accept
       returns; the queued copy later fails to its limit and sets a
       position that now belongs to number n+1,024.
     - serious
     - Once in ``rty`` the slot is OFFERED, is never resent locally, and is
       freed on the accept.
     - Ownership invariant of the message model. Bench run
       ``retry_pressure``.
   * - R5
     - Removing every name with ``xp`` drops ``FILLERxp5`` and the hold
       buffers ``HB1xp67`` to ``HB4xp67``.
     - moderate
     - The fractional-drive rule covers only cells with a signal output.
       Fillers, taps and decaps stay. Hold repair uses integer-drive
       buffers, budgeted in the area.
     - Cell-list script test on a bad input. Off-list report at every
       level. Fill check after placement.
   * - R6
     - A session reused after a partial window counts stale bits in its
       first WALK and moves the window over numbers never acknowledged. A
       core reset leaves the same stale bits.
     - serious
     - CLEAR operation. Enabling a session clears its eight rows. After a
       core reset every bank row and sequence row is swept with every ready
       low.
     - Bench runs ``reuse`` and ``reset_core``.
   * - R7
     - With the core held in reset, an APB write to a core register waits
       in the crossing forever or lands in logic in reset.
     - serious
     - Each reset is synchronized into both domains. Core accesses end at
       once with ``pslverr`` during reset and sweep. Either reset returns
       both halves of every crossing to idle.
     - Bench runs ``reset_core`` and ``reset_apb``.
   * - R8
     - An MPDU of 11,454 bytes placed on a link with an 8,191-byte A-MPDU
       limit sits in its slot forever and stops the window.
     - serious
     - The builder returns it marked with the link. The retry queue offers
       it only to the session's other links, or drops and counts it.
     - Bench run ``oversize``.
   * - R9
     - With one bank per session, two links reporting 1,024 bits in the
       same cycle queue 16 row updates on one bank, and the last is
       accepted about 35 cycles after the first beat.
     - serious
     - A session's rows are spread over the four banks (bank ``n[8:7]``,
       row ``{s, n[9]}``). The target is measured with every link of a
       session reporting at once. In release 1.2 the count of the worst
       case showed four links' last rows still meeting in one bank (29 to
       35 cycles in the directed runs). The crossbar now takes link
       updates ahead of the allocator and the SET port, joins updates to
       one row into one MERGE, and runs banks 0 and 2 and banks 1 and 3 in
       opposite phases (22 to 24 cycles).
     - ``ba_resolve_cycles`` of every run, held to 26 over all of them.
       Bench runs ``merge``, ``retry_pressure`` and ``reports`` (phases
       ``worst_same_row``, ``worst_split_rows``, ``worst_drops`` and
       ``worst_wrap``), and the unit sweep ``make resolve-sweep``.
   * - R10
     - Retries go at once to any link with a free slot, such as a 2.4 GHz
       link in the middle of a 5 ms PPDU, while the 6 GHz link frees first.
     - moderate
     - A link with no A-MPDU outstanding pulls the retry queue first and
       receives the oldest retries of one of its sessions.
     - Bench run ``airtime``.
   * - R11
     - The first partition outline put utilization at 58 to 66% once taps,
       a core margin and 20 to 40% growth were counted.
     - moderate
     - The core is sized for 1.35 times the synthesized area, and
       utilization is taken over the core.
     - Utilization script after placement and after routing.
   * - R12
     - 32 mW of banks with one source point for each bump gives about 3% of
       drop at the top alone.
     - serious
     - Each bump is modelled as source points on the straps under its pad.
       The limit is shared as 0.5% in the partition and 2.5% at the top.
     - Sign-off ``ir`` check at both levels.
   * - R13
     - M7 runs north-south and M8 and M9 carry power, so every bus runs in
       the north strip, and about 1,000 wires must cross an upright bank
       pair on M6 alone.
     - moderate
     - The banks are turned R90 along the strip's north edge with their
       pins facing south. The fallback is R0 and MY pairs with a taller
       strip.
     - Global-route overflow and congestion map at the first top placement,
       and a detailed-routing trial of the rotated pins.

A second reading of the plan against the requirements gave six more cases.
Each was turned into a directed run or a check and run on the design as it
stood. Where the design already handled a case, it was left alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A session on links 0 and 1. Descriptor A goes to link 0, which has
       an A-MPDU outstanding and waits without a number. B goes to idle
       link 1 and is numbered first, so the receiver delivers B before A.
     - serious
     - The input numbers each descriptor before steering it. A refused one
       goes unnumbered to the session's home link, which takes every later
       descriptor of the session until all of them have numbers.
     - Bench runs ``order`` and ``spread``, and the bench's order check in
       every run.
   * - R15
     - A session is disabled and enabled again for a new client while its
       old MPDUs are queued, retried or outstanding. The old report sets a
       bit in the new scoreboard rows, and old MPDUs go out as new traffic.
     - serious
     - Disable drains the session. Unnumbered MPDUs are discarded at their
       number request, retries of a disabled session are dropped with a
       SET, and an enable of a busy session is refused (``SESS_STATUS``).
     - Bench run ``disable``.
   * - R16
     - One session on four links with a full window. Refused requests take
       every allocator slot, so the walk result never reaches the window
       start.
     - serious
     - Already handled. Every operation on a session's row, a refusal
       included, takes in its waiting walk result, and a result that has
       to go ahead is forced after 32 slots.
     - Bench run ``refusal_pressure``.
   * - R17
     - An over-limit new MPDU is returned without a number and is resent
       as a retry with whatever the number field holds.
     - serious
     - The design never resent an unnumbered entry as a retry. To keep the
       session's number order, the builder now numbers an over-limit MPDU
       before returning it, so every retry queue entry has a number and
       every drop sets its bit.
     - Bench runs ``oversize`` and ``oversize_number``.
   * - R18
     - A core reset of four cycles falls between two ``pclk`` edges while
       an APB write waits in the crossing. The APB half keeps its request
       and the core performs it after the reset.
     - serious
     - Already handled. The core half answers every request that it sees
       in reset or sweep with an error and takes the APB half's toggle, so
       no old request is carried out.
     - Bench run ``reset_short``.
   * - R19
     - The top's IR analysis applies only the top's own SRAM power and
       leaves out the four partitions, about 24 mW each.
     - serious
     - Already handled by sign-off, which counts each partition with the
       power of its own whole run (24.6 mW) in the top's power and drop.
       The top also reads the bump model's source points.
     - Sign-off ``power`` and ``ir`` checks of the top.

The frozen outline was given, with the requirements and the floorplan
scripts, for a review of its budgets. Both faults below were reproduced by
computing the outline as the scripts snap it, and the plan carries their fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A partition 120.6 um wide gives a row pitch of 130.968 um, half an
       M5 track off the top's grid for links 1 and 3, so their 394 south
       pins and the top ports under them sit off track. Snapped as the
       scripts snap, the first figures also broke both area ceilings.
     - serious
     - The outline is given on its grids: partition 120.528 x 156.600 um
       (row pitch 130.896 um, 2,727 M5 tracks), top 540.000 x 270.000 um,
       with the locked ceilings about 1% above them.
     - Floorplan check (``outline`` and ``pin-tracks``) after routing, and
       the die area goals in the whole sign-off runs.
   * - O2
     - At the frozen outline the routed partition fills 53.996% of its
       core, and a check that fails anything over 54.0% then fails on nine
       more buffers. Routed utilization moved by 0.1 to 1 point between
       earlier runs.
     - serious
     - 54% is a target held between 53% and 55% after routing, and the
       check enforces that band. Each bound is seen to fail on a bad input.
     - Floorplan check (``utilization``) in ``make signoff``, and its bad
       inputs ``small_core`` and ``large_core``.

Review of the boundary clock and the north strip
------------------------------------------------

The changes of release 1.1 to the clocking at the partition boundary and to
the routing room of the north strip were given, with the requirements, the
plan, the flow scripts and their run records, to one reviewer who had no
part in them. The reviewer read the scripts and the layout's logs and ran
nothing. The findings below were checked against the files.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With M6 keeping a tenth back, the top's global route counts no
       overflow, but its tightest area stands at 117% of what detailed
       routing can fill (107% in release 1.0), and the route stage reads
       the same global routes as 7 tracks over. The count hides the
       congestion along the banks.
     - moderate
     - None beyond the placement change, whose trials left 7 to 45 edges
       along the banks. The figures are in the run record and the README
       lists the weakness.
     - Detailed routing with no violation, and three DRC runs of the top
       (the whole run and two more seeds).
   * - C2
     - Only the partition's views stated the port registers' insertion.
       The top's view still gave all sinks (477.2 ps at SS against 459.3 ps
       at its port registers), so a chip tree balanced to it would clock
       the top's port registers about 18 ps ahead of the chip's.
     - moderate
     - The views of both levels state the port registers' insertion on
       each clock pin (``clk`` and ``pclk`` at the top).
     - The hand-off views built by ``make``, and the clock table of the
       integration notes.
   * - C3
     - The balancing step neither measured the wiring that it finally kept
       (its last trials were rewired without a new extraction) nor failed:
       a partition left late behind a driver that no size could speed up
       would pass the stage, and only flat timing outside CI would catch
       it.
     - moderate
     - The step extracts once more after its last route, reports each
       partition at both corners, and stops the stage beyond 10 ps.
     - The route stage's log, its bad input
       (``tests/cases/late_partition_clock.tcl``, seen to stop the stage),
       and flat timing with its 30 ps bound in the own checks.
   * - C4
     - The 30 ps bound on boundary skew is not part of the port budget
       split: the top's 700 ps and the partition's 512 ps with 38 ps of
       uncertainty fill the period, so a pair 25 ps apart could pass the
       bound and miss setup.
     - minor
     - None. Boundary setup keeps at least 380 ps at SS, and flat timing
       also fails on any negative slack, so the bound never stands alone.
     - Flat timing (slack and skew) in the own checks.
   * - C5
     - The clock record gave 46.6 ps as the boundary's hold at FF, which
       holds from the top into the partitions only.
     - minor
     - The record gives all three: 46.6 ps into the partitions, 34.4 ps
       out of them and 30.6 ps on the scan ports.
     - Runs record "Clock at the partition boundary".

Review of the retry queue's flow control and of slot reuse
-----------------------------------------------------------

Release 1.3 changes how the retry queue answers a pull and takes entries
in, and when a link may give a freed slot to a new entry. The two changed
rules were given, with the requirements, the specification and the plan,
to one reviewer who had no part in them and read no RTL. The reviewer
worked cases by reading. Each finding was checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A link that is building hands an MPDU over its limit to ``rty``
       while the queue has no place for the link and holds only entries
       that this link can take (session T on link 3 with its report held,
       A on links 0 and 3 with MPDUs over link 0's limit, B over link 1's
       limit filling the queue for link 0). The builder waited for a
       credit for good, the link never pulled, and nothing moved after the
       MAC acknowledged everything. The same held in earlier releases.
     - serious
     - An over-limit MPDU joins an A-MPDU only with a credit of the
       ``rty`` channel kept for it. Otherwise the A-MPDU closes and the
       MPDU stays queued, so the builder never waits for the retry queue.
     - Bench phase ``over_return_full_queue`` (run ``oversize``), which
       stops on the partition RTL without the fix.
   * - Q2
     - While 256 places are taken, an entry that would keep a place is
       handed out only when no stored entry is older. The specification
       did not say what the answer does otherwise, and a waiting answer
       would block every later pull.
     - serious as written, none in the RTL
     - The scan passes such an entry and the END carries the count handed
       so far, as the RTL does. The specification now says so.
     - Bench phase ``retry_deadlock`` (run ``retry_pressure``) fills the
       queue behind entries that the pulling link cannot take. Whether it
       reaches this skip was not measured.
   * - Q3
     - The specification did not say when an entry stops being on its
       way to a link. Counted only until its credit returns, while the
       link's free-slot count lags the credit, a pull could be answered
       with more entries than the link has room for.
     - moderate as written, none in the RTL
     - The RTL keeps each entry on its way for the lag of the free-slot
       count after its credit, and the specification now defines it so.
     - Reading of the RTL. No test aims at the lag.
   * - Q4
     - An entry that the queue will drop on arrival (at the retry limit,
       of a disabled session, or over every link of its session) still
       needs a place, so it waits while the queue is full.
     - minor
     - None. With Q1 fixed the wait ends when the queue frees a place, so
       it delays the drop and the session's idle bit only.
     - Not tested.
   * - Q5
     - Steering counts slots freed during an open A-MPDU, which the link
       may not give out until the close, so a descriptor can be steered
       to a link that must hold it in its assignment buffer while another
       link has room.
     - minor
     - None. The wait ends at the close, and the input's head waits
       with it (integration notes, Known weaknesses).
     - Not tested.
