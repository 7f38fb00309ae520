Interface specification
=======================

This document gives every port and register of ``ampdu_top`` and of the link
partition ``ampdu_link``, and the outcome wherever two requests meet on one
address or resource. The behaviour behind them is in the specification.
Field positions are also in ``rtl/ampdu_pkg.sv``.

Top ports
---------

Every data interface is valid/ready and registered at the port. A transfer
happens in a cycle where valid and ready are both high. A valid, once
raised, stays high with its data unchanged until the transfer.

================================ ===== ===== ====== =========================================
Port                             Dir   Width Edge   Use
================================ ===== ===== ====== =========================================
``clk``                          in    1     west   core clock, 1.25 ns
``pclk``                         in    1     west   APB clock, 10 ns, asynchronous to ``clk``
``rst_n``                        in    1     west   core reset, active low, asynchronous
``presetn``                      in    1     west   APB reset, active low, asynchronous
``scan_en``, ``test_mode``       in    1     west   test controls, 0 in the functional mode
``apb_paddr``                    in    12    west   byte address
``apb_psel``, ``apb_penable``    in    1     west   APB phases
``apb_pwrite``                   in    1     west   write
``apb_pwdata``                   in    32    west   write data
``apb_pstrb``                    in    4     west   byte strobes, ignored (every write is whole)
``apb_prdata``                   out   32    west   read data
``apb_pready``                   out   1     west   end of the access phase
``apb_pslverr``                  out   1     west   error, with ``apb_pready``
``irq``                          out   1     west   level interrupt in the ``pclk`` domain
``qm_desc_valid``                in    1     south  descriptor offered
``qm_desc_ready``                out   1     south  descriptor taken
``qm_desc_data``                 in    128   south  descriptor
``mpduK_valid``                  out   1     south  MPDU descriptor of link K offered
``mpduK_ready``                  in    1     south  taken by the MAC
``mpduK_data``                   out   128   south  MPDU descriptor
``baK_valid``                    in    1     south  report beat of link K offered
``baK_ready``                    out   1     south  beat taken
``baK_last``                     in    1     south  final beat of the report
``baK_data``                     in    64    south  header or bitmap beat
``scan_in``                      in    20    north  scan inputs, shift mode only
``scan_out``                     out   20    north  scan outputs, 0 in the RTL
================================ ===== ===== ====== =========================================

The south edge holds its pins in the MAC datapath's order, west to east:
``qm_desc``, then for link 0 to link 3 its ``mpdu`` and then its ``ba``
signals, each interface with valid, ready, last and data from bit 0 up.

Descriptor (``qm_desc_data``)
-----------------------------

======== =========== ===========================================
Bits     Field       Meaning
======== =========== ===========================================
6:0      session     session number
21:8     length      MPDU length in bytes, 1 to 11,454
53:32    handle      buffer handle, passed to the MPDU descriptor
others   reserved    ignored
======== =========== ===========================================

MPDU descriptor (``mpduK_data``)
--------------------------------

======== =========== ===============================================
Bits     Field       Meaning
======== =========== ===============================================
31:0     delimiter   see the specification, section Delimiter
43:32    seq         sequence number
50:44    session     session number
72:51    handle      buffer handle
74:73    pad         padding bytes after this subframe
75       first       first MPDU of the A-MPDU
76       last        final MPDU of the A-MPDU
77       retry       the MPDU has failed before
81:78    retries     failed transmissions so far
87:82    index       position in the A-MPDU, from 0
111:88   offset      byte offset of the subframe in the A-MPDU
127:112  ampdu       A-MPDU number of this link: 0 for the first A-MPDU
                     after a core reset, one more for each later one, the
                     same on every MPDU of one A-MPDU, wrapping at 65,536.
                     An A-MPDU closed with no MPDU takes no number.
======== =========== ===============================================

Block-ack report (``baK_data``)
-------------------------------

The header beat:

======== =========== ==========================================
Bits     Field       Meaning
======== =========== ==========================================
6:0      session     session of the report
18:7     ssn         starting sequence number
20:19    size        bitmap of 64, 256, 512 or 1,024 bits (0-3)
21       no_ba       no block ack received, no bitmap follows
others   reserved    ignored
======== =========== ==========================================

Each following beat carries 64 bitmap bits, the lowest first.

Registers
---------

The APB port takes 32-bit accesses with no wait state for registers in the
``pclk`` domain. A write to one of them takes effect at the end of the setup
phase, so a write to IRQ_ENABLE or IRQ_STATUS moves ``irq`` one ``pclk``
cycle before the transfer completes. Registers marked core live in the
``clk`` domain. An access to them waits, with ``apb_pready`` low, until the
core has answered. STATUS follows the core's state, so it reads 1 from
power-on until the first sweep ends and 0 after an APB reset alone while the
core runs. For two ``pclk`` cycles after ``presetn`` rises, an access waits
with ``apb_pready`` low while the APB half leaves reset, and is then served
normally. While ``STATUS.CORE_RESET`` is 1 such an access completes at once
with ``apb_pslverr``. An access to an unmapped address completes at once
with ``apb_pslverr``. A write to a read-only register is ignored and
completes without ``apb_pslverr``. Reads of write-only fields return 0. Bits
that the table does not name are reserved, read 0 and are ignored on writes.

========= =================== ====== ====== ======== ====================================================
Address   Name                Domain Access Reset    Fields
========= =================== ====== ====== ======== ====================================================
0x000     ID                  pclk   RO     -        block identifier, reads 0x414D5044
0x004     STATUS              pclk   RO     -        [0] CORE_RESET: the core is in reset or sweeping
0x008     IRQ_STATUS          pclk   W1C    0        [0] DESC_DROP, [1] REPORT_DROP, [2] RETRY_DROP,
                                                     [3] OVERSIZE_DROP
0x00C     IRQ_ENABLE          pclk   RW     0        [3:0], one bit for each IRQ_STATUS bit
0x010     SESS_WINDOW         pclk   RW     0        [11:0] start number, [26:16] window size
0x014     SESS_LINKS          pclk   RW     0        [3:0] link mask
0x018     SESS_CMD            core   WO     -        [6:0] session, [8] enable
0x02C     SESS_STATUS         core   RW     0        write [6:0] to select a session; read [6:0] the
                                                     selected session, [8] enabled, [9] busy
0x01C     RETRY_LIMIT         core   RW     4        [3:0]
0x020     DESC_DROPS          core   RO     0        dropped descriptors
0x024     RETRY_DROPS         core   RO     0        drops at the retry limit and of disabled sessions
0x028     OVERSIZE_DROPS      core   RO     0        MPDUs too long for every link of their session
0x030+4K  REPORT_DROPS_K      core   RO     0        dropped reports of link K
0x040     PERF_CTRL           core   WO     -        [0] clear every PERF counter
0x044     PERF_ANSWERS        core   RO     0        requests of the input and links answered
0x048     PERF_GRANT_BUSY     core   RO     0        cycles with a request waiting at the allocator
0x04C     PERF_GRANT_LAT_MAX  core   RO     0        longest uncontended link grant, request to grant flop
0x050     PERF_BANK_OPS       core   RO     0        operations accepted by the four banks
0x054     PERF_BANK_BUSY      core   RO     0        cycles with an operation waiting, summed over banks
0x058     PERF_BA_RESOLVE_MAX core   RO     0        longest report resolution, cycles, up to 1,023
0x400-    LINK_STATE          core   RW     -        address 0x400 + 0x200 K + 4 s: link K, session s;
0xBFC                                                [23:0] A-MPDU length limit, [30:24] MPDU count limit
========= =================== ====== ====== ======== ====================================================

A ``SESS_CMD`` write that enables a session that is enabled or busy
completes with ``apb_pslverr`` and changes nothing. An enable with
SESS_LINKS 0 is carried out, and the session's descriptors are then dropped
and counted as for a disabled session. A disable of a disabled session
completes without error and changes nothing.

Counters are 32 bits wide, count every event once and stop at their
maximum. PERF_BA_RESOLVE_MAX stops at 1,023. A core reset clears them. The
interrupt is ``irq = |(IRQ_STATUS & IRQ_ENABLE)``. Each IRQ_STATUS bit is
set by every event that its counter counts: DESC_DROP by DESC_DROPS,
REPORT_DROP by REPORT_DROPS_K of any link, RETRY_DROP by RETRY_DROPS and
OVERSIZE_DROP by OVERSIZE_DROPS. A bit is set in the core, seen in ``pclk``
within four ``pclk`` cycles, and cleared by writing 1. An event and a clear
in the same cycle leave the bit set.

A request waits at the allocator from the cycle it enters the allocator
until the cycle its read is issued, both included. A grant is uncontended
when no other request, of the input or of a link, waited at the allocator in
any cycle of its wait. Only link grants are timed, from the partition's
request flop to its grant flop.
Refusals take a pipeline slot as grants do, so they count as answers. An operation waits at a
bank from the cycle it is presented to the bank's arbiter until the cycle it
is accepted, both included. PERF_BANK_OPS counts each MERGE, SET, WALK and
CLEAR once, in the cycle its bank accepts it. While no session is enabled
and nothing is in flight it does not change, and an enable that starts no
walk adds exactly 8, the CLEARs of the session's rows. A window size of 0
or above 1,024 is taken as 1,024.

Partition ports
---------------

``ampdu_link`` has ``mpdu_*`` and ``ba_*`` on its south edge, as at the top,
each pin above its top port, and the following ports on its north edge.
Every signal between the partition and the top is registered on both sides.

============================== ===== ===== =========================================================
Port                           Dir   Width Use
============================== ===== ===== =========================================================
``clk``, ``rst_n``             in    1     core clock, synchronized synchronous reset
``asg_valid``                  in    1     an entry for the link
``asg_kind``                   in    2     0 new, 1 retry, 2 end of a pull's answer
``asg_data``                   in    64    slot entry, or for an end: [6:0] session, [13:7] count
``asg_credit``                 out   1     one entry taken from the link's buffer
``free_slots``                 out   10    free slots, 0 to 512
``seq_req_valid``              out   1     a number requested
``seq_req_sid``                out   7     for this session
``seq_req_first``              out   1     first request of an A-MPDU
``seq_gnt_valid``              in    1     answer to the oldest request
``seq_gnt_ok``                 in    1     1 granted, 0 refused
``seq_gnt_seq``                in    12    the number granted
``seq_gnt_discard``            in    1     with a refusal: the session is disabled, free the MPDU
``sb_valid``                   out   1     a row update (MERGE)
``sb_sid``, ``sb_row``         out   7, 3  session and row (number bits 9:7)
``sb_mask``                    out   128   acknowledged positions of the row
``sb_last``                    out   1     final update of a report
``sb_credit``                  in    1     one update taken from the top's buffer
``rty_valid``                  out   1     a failed or returned entry
``rty_data``                   out   64    slot entry, retry count raised for a failure
``rty_over``                   out   1     returned because it is too long for this link
``rty_credit``                 in    1     one entry taken from the top's buffer
``pull_valid``                 out   1     the link is free and asks for retries
``cfg_valid``                  in    1     a configuration access
``cfg_write``                  in    1     write
``cfg_addr``                   in    8     [6:0] session for link state; 0x80 the report drop count
``cfg_wdata``                  in    32    link state row
``cfg_rvalid``                 out   1     answer, one for every access
``cfg_rdata``                  out   32    read data, 0 for a write
``scan_en``, ``test_mode``     in    1     test controls
``scan_in``, ``scan_out``      in,   4     scan chains, 0 in the RTL
                               out
============================== ===== ===== =========================================================

The slot entry (``asg_data``, ``rty_data``):

======== =========== ============================================
Bits     Field       Meaning
======== =========== ============================================
11:0     seq         sequence number
12       seq_valid   a number has been granted
26:13    length      MPDU length in bytes
33:27    session     session number
37:34    retries     failed transmissions so far
41:38    exclude     links the MPDU is too long for
63:42    handle      buffer handle
======== =========== ============================================

The credit channels (``asg``, ``sb``, ``rty``) start with 4 credits after
reset. A sender sends only while it holds a credit, and a receiver returns
one credit for each entry that it takes from its 4-entry buffer. Number
requests need no credit, because a link keeps at most two outstanding and
the top buffers two for each link. Configuration accesses are one at a time.

Where requests meet
-------------------

===================================================== ===========================================================
Case                                                  Outcome
===================================================== ===========================================================
Updates to one row from different links, back to back Both merge, no stall, one every two cycles at the bank.
                                                      The order between them is free, the row is their OR.
Updates to one row from different links, same cycle   Accepted together as one MERGE, each link's credit
                                                      returns in the same cycle.
Link updates and an allocator or SET operation, one   The link updates are accepted first. The other waits for a
bank                                                  cycle in which no link update waits for that bank.
Number requests of input and links, same cycle        Round robin among the five requesters. While a link can
                                                      be granted a number of a session, every request of the
                                                      input for that session is refused, so the session's
                                                      numbers follow arrival order.
Requests of the input or of one link                  Answered in request order.
WALK and MERGE on one row                             The bank applies them in acceptance order. A WALK after
                                                      a MERGE sees its bits. A MERGE after a WALK keeps its bits.
CLEAR and any operation on one row                    Acceptance order. A busy session cannot be enabled, so
                                                      no MERGE, SET or WALK of its previous use meets its CLEAR.
SET and MERGE on one row                              Both bits end set. Never the same bit.
Walk result and a grant of one session                The grant uses the window start before or after the
                                                      walk, and both are correct. A grant never passes the
                                                      window.
A retry entry and a pull, same cycle                  The entry is stored first and can serve that pull.
Two pulls                                             Served one at a time, in arrival order, links in
                                                      index order in one cycle.
A pull and the link's room                            The answer holds no more entries than the link's free
                                                      slots less those on their way to it, and may be an
                                                      END with a count of 0.
A retry offered while ``rty`` holds another           The slot stays RETRY until ``rty`` is free.
Descriptor and session disable, same cycle            The command takes effect first. The descriptor is dropped.
Descriptors of a session and its enable               A descriptor taken while the enable is in flight is
                                                      either dropped and counted or numbered. Once one is
                                                      numbered, every later one of a valid length is too, in
                                                      arrival order from the start number.
APB access to a core register and traffic             The access is served between operations. Traffic is
                                                      not stalled beyond one cycle of the unit served.
LINK_STATE write and a build on that link             The builder reads the row once at the start of each
                                                      A-MPDU. The new row applies from the next A-MPDU.
APB access in flight and a core reset                 Completes with ``apb_pslverr`` within four ``pclk``
                                                      cycles of the reset being seen, or with the core's
                                                      answer if that was sent before the reset reached it.
APB access in flight and an APB reset                 Abandoned. The core completes it and drops the answer.
===================================================== ===========================================================
