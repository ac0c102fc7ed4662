Design review
=============

The architecture plan was reviewed before any design work, from the statement
of work and the plan alone. The review worked concrete cases through the plan
step by step, first in ordinary operation, then at limits, errors and mode
changes, and last against the area, pin, timing, clock and power budgets, which
it recomputed. It reported only the faults that it could show with a failing
case, and the plan was then fixed. Rows DR-01 to DR-14 keep the findings of
that review. Rows R2-1 to R2-3 come from a second review, done the same way, of
the bank's ordering, replay and ECC rules once the micro-architecture was set.
Rows R3-1 to R3-5 were found while the design specification was derived.
Rows R4-1 to R4-6 come from the protocol model check and from the first
synthesis and placement of both levels, and rows R5-1 to R5-8 from the clock
trees, the routes, the ECO and the project's own checks. Rows R6-1 to R6-12
come from a review of the clock re-plan (*Highworth-L1 design specification*,
sections Clock plan and Floorplan), done from the statement of work and the
changed sections alone.

The last column names a run of the top-level testbench (``+test=NAME``), a
model of *Protocol model check* with the variant that it catches, or a flow or
sign-off run. Pending means that the run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - high
     - A tag read in the cycle of an older tag write returns the old word. A
       fill of X into way w of a full set, followed in the next cycle by a load
       of the evicted line Y, hits Y in way w and returns X's bytes. Two
       installs of X.0 and X.1 back to back put X in two ways.
     - Set interlock at the bank input. An access whose set the access ahead
       can still write issues one cycle later and reads the written word.
     - ``+test=interlock``, with loads of the victim right behind an install
       and both sectors of one line missing in one cycle. Tag-pipeline model,
       ``tag_pipeline_no_interlock`` caught (T3).
   * - DR-02
     - high
     - The data macros are single-port and have no write mask. Two partial
       stores to one 16-byte word in adjacent cycles lose the first store's
       bytes, and a load behind a partial store reads the word from before it.
     - A partial store hit holds the bank input for one cycle, so its merged
       write has the data macros to itself. Whole 16-byte words are written
       without a read.
     - ``+test=interlock``, with a partial store hit followed by loads of
       other sets of its bank, and partial stores to one word back to back.
       Tag-pipeline model, ``tag_pipeline_no_hold`` caught (T4).
   * - DR-03
     - high
     - Fill return waits on the request path. With ``fab_req_ready`` low, a
       store stalls the tag pipeline, that bank's fills can't install, the 8
       fill slots fill up, no credit returns and every bank stops. A 33rd miss
       waiting for a tracker entry closes the same loop.
     - An access without a tracker entry or queue slot is replayed from the
       input queue and never stalls the pipeline. Fills have priority into the
       tag pipeline and drain whatever ``fab_req_ready`` does.
     - ``+test=backpressure``, with fills drained under a closed fabric port
       and 40 misses to one bank. Message model, ``messages_stall`` caught as a
       deadlock (M3), and the liveness checks of both models.
   * - DR-04
     - high
     - Through a plain synchroniser, ``reqp_ready`` stays high for 2 to 5 edges
       after ``rst_n`` falls, so requests are accepted and never answered. A
       fill for a read sent before the reset arrives after it on a reused id
       and gives a new miss another line's data.
     - A synchroniser with asynchronous assertion, whose output closes
       ``reqp_ready``, ``rspp_valid``, ``fab_req_valid`` and
       ``fab_fill_credit`` at once. The interface states the minimum low time
       of ``rst_n`` and what the coalescer, register file and fabric do during
       reset. Fill credits return only after the tag initialisation.
     - ``+test=reset``, in the simulator's four states. The six gated
       outputs are checked low right after ``rst_n`` falls, with resets in
       mid-traffic, during the initialisation and with a write stalled at the
       fabric port.
   * - DR-05
     - medium
     - A tag bit stuck at one gives an ECC error on every read. An access that
       is performed again on every error never completes, and its set hangs.
     - An access gets one correction cycle per lookup and then compares on the
       corrected words. A double error drops the way.
     - ``+test=ecc``, with stuck single and double errors on one way and on
       every way of a set. Tag-pipeline model with tag errors,
       ``tag_pipeline_no_replay_limit`` caught (T2).
   * - DR-06
     - medium
     - A configuration packet on port 1, a reserved opcode or an acquire of
       scope 3 is accepted, since ready is registered, and never answered.
     - Every accepted request gets exactly one response. These get a request
       error from the west strip and have no other effect.
     - ``+test=errors``.
   * - DR-07
     - medium
     - With ``scan_en`` held at 1 by case analysis in the flow, no clock passes
       the clock gates, so the registers behind them get no hold repair on
       their shift paths and shift-mode hold fails at sign-off. A chain through
       the reset synchroniser fails the crossing check.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only
       the sign-off modes fix them. The synchroniser stays out of the chains.
     - Sign-off shift-mode hold at FF at both levels, sign-off crossings and
       the scan shift simulation (pending).
   * - DR-08
     - medium
     - The platform's ``fakeregfile_64x64`` model has single-port pins against
       its two-port LEF and Liberty, and both platform models OR a write into
       the word. The reset initialisation and the acquire scan could then
       never clear a valid bit.
     - The wrappers use models of our own, written from the Liberty pins, in
       which a write replaces the word and a read during a write to the same
       address returns the old word.
     - ``+test=acquire``, ``+test=reset`` and ``+test=march`` (every way of
       every set written, read and scanned). Sign-off macro check of the model
       pins against the LEF (pending).
   * - DR-09
     - high
     - About 3,460 east-west top wires must drop to a station at every column.
       On M7, the only vertical top layer over the banks, that takes about
       5,100 risers per column against about 4,750 tracks, before power vias.
     - The lanes that pass through the stations (responses, fabric requests)
       run inside the spine on M4 and M6, which is now 100 um high (R4-3).
       Only the tapped buses (requests, fills) run over the banks on M6 and
       drop on M7, which takes about 37% of its tracks.
     - Placement of the top and its trial global route, 5 congested gcell
       edges with the 100 um spine. No detailed route of the top yet.
   * - DR-10
     - high
     - A bank of 140 x 192 um cannot hold two upright rows of data macros
       (168 um) and the 28 um tag macros in a band at the spine edge, and the
       far row's 1,068 macro nets have no path to the logic.
     - A bank of 151.2 x 196.02 um, sized from its netlist. A 16.9 um
       register band along the spine edge, data macros in facing pairs in two
       54.3 um columns at the west and east edges with a 10 um gap between the
       rows, and the tag macros at the sides of the 41.6 um control column
       between them.
     - Placement of the bank and its trial global route, without overflow.
       The bank's first detailed route ended with no router markers.
   * - DR-11
     - medium
     - Registering every boundary signal for each bank puts about 27,500
       flip-flops at the top, 81% of its 34,000-cell estimate, and fills the
       spine before hold buffers.
     - The top registers each bus once per column after the merge or select.
       The top estimate is corrected at first synthesis and never met by
       cutting function. See R3-2 and R4-6.
     - First synthesis by the flow, 85,025 top cells and 43,104 flip-flops.
       Floorplan check on the placed top, whose own cells fill 35.4% of the
       spine.
   * - DR-12
     - medium
     - 350 ps at the top and 250 ps in the bank make 600 ps, and with the 5%
       derate and the 25 ps port driver about 656 ps, over the 640 ps limit.
     - 320 ps from the clock pin to the latest bank pin and 230 ps inside the
       bank, about 604 ps with the derate.
     - Flat insertion-delay and skew report at SS (pending).
   * - DR-13
     - low
     - The floorplan regions summed to 664 x 408 um against a stated die of
       660 x 416 um.
     - The die is derived from the regions by the floorplan stage, now
       794.448 x 496.53 um at 1.6 to 1.
     - Floorplan check (``scripts/check_floorplan.py``), rules outline and
       channels on the placed top, ratio 1.600000 and channels of 10.08 um.
       Its bad case fails both rules.
   * - DR-14
     - low
     - Sectors 0 and 1 of one line map to one bank, so a unit-stride stream
       that pairs them on the two ports gets half of peak.
     - None. Banks are line-interleaved as required, and peak throughput is
       stated for two accesses to different banks. The interface states that
       two requests to one bank take two cycles.
     - ``+test=workload``, the conflict-free pattern for the limit
       (``bytes_per_cycle``) and the same-line pattern reported beside it
       (``same_line_bytes_per_cycle``).
   * - R2-1
     - high
     - An access replayed for want of a resource is overtaken by younger
       accesses to the same address in its bank. Two stores to one sector are
       then performed in the wrong order, and the cache and the memory keep the
       older store's bytes.
     - A replay squashes the access and every younger one in the bank pipeline,
       and issue restarts from the oldest entry that has not retired, in
       acceptance order. Input-queue entries are kept until their access
       retires.
     - ``+test=backpressure`` (replayed stores), ``+test=stores`` (order on
       one port) and ``+test=random`` with seeds 1 and 2. Message model,
       ``messages_overtake`` caught (M2). Tag-pipeline model,
       ``tag_pipeline_no_squash`` caught (T5).
   * - R2-2
     - high
     - Stores answered as soon as they hold a place in the bank's fabric queue
       are not yet ordered across banks. A store of data to bank 0 and then,
       after its response, a store of a flag to bank 1 can reach the fabric in
       the other order, so the flag becomes visible before the data.
     - A store is answered only after the fabric has accepted its write
       (``fab_ack`` to the bank). The fabric contract requires accepted writes
       to become visible in acceptance order, with later reads behind them.
     - Every testbench run fails a store that is answered no later than the
       cycle in which the fabric accepts its write. ``+test=backpressure`` holds
       stores in every bank behind a closed fabric port, and ``+test=random``
       mixes stores and loads over the banks.
   * - R2-3
     - high
     - A single-bit error in a tag word makes a full-word store match another
       line on the raw compare, and the store writes that line's data before
       the ECC result cancels it.
     - A store writes neither data nor tag in a cycle that compares on raw
       words with an ECC error in any word of its set (see R3-4).
     - ``+test=ecc``, a full-sector store whose tag differs from a resident
       line in the stuck bit.
   * - R3-1
     - medium
     - The bank has 2,336 signal pins (1,180 in, 1,156 out), all on its 146 um
       spine edge, one every 62.5 nm. The edge has 4,055 M3 and 3,041 M5
       tracks. With a free track beside each pin, M3 gives 2,027 places and M5
       1,520, so neither holds the pins alone, and both together are 66% full
       before the supply straps. The top reaches the pins of two banks at each
       column from a spine whose M4 and M6 the lanes already fill to 72%.
     - Pins on both M3 and M5 along the whole edge, now 151.2 um, in the
       order of the data flow, behind a 16.9 um register band. No pin had to
       move to a side edge.
     - Floorplan of the bank, 2,336 pins on M3 and M5 in 3,499 places. Trial
       global route of the placed bank without overflow. Trial global route
       of the placed top, 5 congested gcell edges with the 100 um spine.
   * - R3-2
     - medium
     - DR-11's fix assumed about 18,000 flip-flops at the top. The response
       buffers (4 entries) and fabric buffers (2 entries) of each bank at its
       column add about 26,700, so the top holds about 46,900, more than its
       whole 34,000-cell estimate. About 37,100 sit in the spine, 34% of its
       area as scan flip-flops before logic, repeaters and hold buffers. The
       top is expected at about 85,000 synthesized cells (estimate), 17% under
       the 102,000 that sign-off accepts (1.5 x 68,000).
     - Every wide register is written through a clock gate, so synthesis adds
       no select per bit. The response buffer holds 3 entries, which still
       give a bank 3 responses in its 5-cycle credit loop, above the 4 in 7
       that its input queue admits. The count at first synthesis replaces the
       estimate. The remaining excess is R4-6.
     - First synthesis by the flow, 85,025 top cells and 43,104 flip-flops.
       Floorplan check on the placed top, own cells at 35.4% of the
       spine.
   * - R3-3
     - low
     - The input-queue credit loop is 7 cycles (2 edges out, 3 to the entry's
       retirement, 2 back to the arbiter) against 4 entries. Two ports that
       each keep addressing one bank get 4 accesses in 7 cycles each, not one
       per cycle, although the banks differ.
     - None. Peak throughput is met by traffic spread over the banks, which
       gives each bank one access in 4 cycles, and 4 entries carry a burst of
       four. The specification states the rate of one bank.
     - Top smoke bench, a single-bank hit stream of 64 loads in 119 cycles.
       ``+test=workload`` runs no single-bank pattern (pending there).
   * - R3-4
     - high
     - Under a persistent tag error (a stuck bit, or ``ECC_INJECT`` enabled on
       way 1 of set s), every lookup of set s reads with an error. If a store
       wrote nothing whenever a tag word of its set reads with an error, a
       store to line X held in way 0 of set s would leave the cache unchanged
       while the fabric takes its bytes, and a later load of X would hit the
       old bytes in way 0.
     - The rule covers the cycle that compares on raw words. In its correction
       cycle the store compares on the corrected words, which can't lead it
       into another line, and writes as usual.
     - ``+test=ecc``, stores and loads to a set with a stuck error, with the
       store-miss and scan cases run in the same test. Tag-pipeline model,
       ``tag_pipeline_suppress_store`` caught (T1).
   * - R3-5
     - high
     - Merges built as one central select per merge register bring every
       buffer head to that register. Between columns 0 and 1 the heads of
       banks 1 and 5 and the east-group outputs run west and the heads of banks
       0 and 4 run east, about 3,340 wires against the 2,333 tracks on M4 and
       M6 that the spine was sized for (1,681 lane wires). Both ends of the
       spine carry about 3,100.
     - Each merge's select is built as an AND-OR chain in lane order, one
       ``lane_link`` per lane and column, which synthesis keeps as hierarchy.
       Any cut of the spine carries two response lanes of 522 bits and one
       fabric lane of 626. The round robins need only the valid bits.
     - Placement of the top and its trial global route, 5 congested gcell
       edges with the 100 um spine.
   * - R4-1
     - medium
     - Model check finding M1. A load of X.0 misses and installs, a store from
       port 1 hits X.0 and is answered, and another agent then writes X.0 at
       the fabric. After an agent acquire on port 0, a load of X.0 on port 0
       returns this compute unit's store, older than the other agent's write,
       because the scan keeps written sectors. Neither document said what such
       a load returns.
     - *Highworth-L1 interface*, section Acquire, now states that a written
       sector that the cache still holds returns this compute unit's last
       store, and every other sector data no older than any write that the
       fabric accepted before the acquire was sent.
     - ``+test=acquire``, owned lines written behind the cache. Message model,
       ``messages_strict_acquire`` caught.
   * - R4-2
     - medium
     - Model check finding T4. Within one set the interlock already delays an
       access behind a store, so the partial-store hold shows only across
       sets. A load to another set of the bank, issued one cycle after a
       partial store hit, reads the data macros at the edge of the merged
       write. The coalescer and the throughput figures see the extra cycle.
     - The interface states that a partial store hit takes its bank for two
       cycles. The bank holds issue for every partial store, hit or miss,
       because the hit is known too late.
     - Tag-pipeline model, ``tag_pipeline_no_hold`` caught.
       ``+test=interlock``, a partial store hit followed by loads of other
       sets.
   * - R4-3
     - high
     - A 64 um spine, sized for 1,681 lane wires and about 18,000 top
       flip-flops, holds most of the top's 43,102 flip-flops and over 56,000
       repair buffers. The trial global route of the placed top found 411,092
       congested gcell edges (26% of the area above what detailed routing can
       fill, up to 272%) along the spine and over the banks beside it. An
       84 um spine still gave 42,538.
     - The spine is 130 um (130.14 um in whole rows). The 100 um spine
       routed globally with 5 congested gcell edges, but its detailed route
       stopped with 1.2 million violations. The die grows to 842.4 x 526.5 um,
       and the west strip takes the extra width at the fixed ratio. Open
       while the top's detailed route does not close (R5-1).
     - Trial global routes of the placed top at 64, 84 and 100 um, detailed
       routes of top runs 23 (100 um) and 24 (130 um).
   * - R4-4
     - high
     - With one synchroniser in the west strip, ``rst_n`` falling must close
       ``fab_req_valid`` and ``fab_fill_credit`` at the east edge, across the
       794 um die. Placement of the top missed this by 221.6 ps (estimate),
       because the constraint left 383 ps for a wire whose best delay is
       267 ps. The clocked path from the synchroniser to the same outputs
       missed by 175 ps on the 64 um floorplan.
     - A second synchroniser, ``u_fabric_reset_sync`` in the east strip, gates
       both fabric outputs, and the west gates take a copy of their own. The
       constraint holds the close to one period from the pin, adding back the
       output budget, which counts from a clock edge. ``rst_n`` still crosses
       the die to the east synchroniser, so the place stage lays a repeater
       chain along that way before repair (446 ps for 787 um, against 925 ps
       from repair alone).
     - ``+test=reset``, both east outputs low right after ``rst_n`` falls.
       Placement of the top with the repeater chain met setup (+8.6 ps, top
       run 24, estimate).
   * - R4-5
     - low
     - The tag word keeps the widest scope of the stores that hit a line, but
       no operation reads it. Agent and system acquires are handled alike,
       and the model check found no case that needs the field.
     - Open. The field is kept because the tag word layout of the interface
       requires it, and the interface states that no operation of this
       revision reads it. No acquire rule uses it yet.
     - None while no rule reads the field.
   * - R4-6
     - medium
     - First synthesis by the flow gives the top 85,025 cells of its own, 2.5
       times its estimate of 34,000 and above the 68,000 ceiling in its
       sign-off settings, which is twice the estimate. The response buffers
       (12,552 flip-flops), the fabric buffers (9,968) and the request and fill
       stations (7,088) make up most of it, and placement adds 63,455 buffers
       and inverters, for 132,624 cells. The reset and acknowledge changes
       bring synthesis to 85,596 cells.
     - Open. The design is not cut to meet the estimate. Sign-off's size
       check accepts 1.5 times the ceiling, 102,000 synthesized cells, which
       leaves 17%. A larger top goes back to the response buffer depth, as
       an architecture change with its own review.
     - First synthesis by the flow, placement of the top.
   * - R5-1
     - high
     - The top's detailed route does not close. Each bank brings some 2,300
       wires to its 151 um pin edge, which fills nearly every vertical track
       of the gcell row there, and the lanes and buses stay on M2, M4 and M6
       in the spine while M6 and M7 over the banks stay nearly unused. Top run
       24 ended at 206,603 violations after 1,500 s, falling by about 12% a
       round, and could not be extracted.
     - Fixed. Global routing capacity is cut by layer (0.5 on M2 to 0.15 on
       M7), the repairs add no crosstalk cures, and every net is routed
       globally again after the repairs. Top run 25 routed clean in 370 s
       with 0 wiring faults, and the ECO of run 26 kept it clean.
     - Detailed routes of top runs 23, 24 and 25, ECO of run 26 (run record
       *Top level, clock tree and routing*).
   * - R5-2
     - high
     - The clock reaches the bank pins at 427 ps (budget 320) and the top's
       flip-flops at 681 ps, and the bank's registers at up to 298 ps behind
       their pin, so the latest flip-flop sits at about 725 ps against the
       640 ps limit. The router puts the H's trunks on M2 to M7, where the
       balance had priced them on M6 and M7 (341 ps).
     - Open. A trunk held on M6 and M7 gains about 55 ps, and the bank's tree
       must give up the rest.
     - Tree stage of top run 24, the project's clock check on bank run v5.
   * - R5-3
     - medium
     - Both clock pins of tag way 3 in the bank arrive 61.6 ps ahead of the
       registers' mean, where the clock plan allows 30 ps, so the bank's
       spread of register and macro clocks is 95.1 ps against 60 ps.
     - Open. The macro's clock branch needs a later tap or a delay cell.
     - ``make check-clock-l1_bank`` on bank run v5.
   * - R5-4
     - medium
     - At the top, 204 pins break the 320 ps slew limit: some 12 outputs of
       each bank on ``rsp_data`` and ``fab_data`` and the first cell behind
       each. The bank's timing view puts the bank's own 33 to 35 fF of wire
       from the output register to the pin on the register's output, which
       gives 313 to 318 ps with no outside load and over 380 ps with one
       buffer. In the bank's own sign-off, timed flat with 4 fF on each
       port, its worst slew is 257 ps. Timed flat at the top (a query of run
       26 at SS, no part of the checks), those bank pins switch in 195 to
       217 ps, but 36 inputs of the buffers behind them still see 339 to
       344 ps, at the far end of the bank's wire and the top's.
     - Open. The drivers of these outputs stand some 123 um from their pins
       on the north edge (``rsp_data[164]`` from a buffer at y = 73.4 um, on
       bank run v5). Each such output needs a buffer beside its pin inside
       the bank, which changes the bank and its views, and the top is then
       built again from its floorplan. Trial bank v7 asks the repairs for
       200 ps at the functional output pins: its slow view's worst output
       transition falls from 318.3 to 104.9 ps with the bank still met
       (+18.8 ps), and the top built on it had 4 pins at their limits after
       routing in place of 216. That top missed setup by 153.2 ps after its
       ECO, on a path inside the top from an east group to a response port
       whose long wire kept weak repeaters (run 36 meets on the same pair of
       registers with stronger ones), so bank v7 is not in the committed
       settings.
     - ECO of top run 26; bank sign-off of run v5; trial bank v7 and top
       trial 2 (run record *Top level, clock tree and routing*).
   * - R5-5
     - medium
     - The tree balances the top's flip-flops to the bank pins plus the
       bank's latency as the tree stage priced them, and the route made the
       H slower than priced. On the routed top the banks' registers see the
       clock 25 to 136 ps after the top's flip-flops at SS (flat clock check),
       and their means lie 71 ps apart at SS and 66 ps at FF (every tenth
       register, late derate). Flat timing with the banks by instance takes
       the port budgets from the register nearest the mean arrival of all
       registers, which the banks then move later, and reads -37.6 ps of
       setup at input ports and -64.0 ps of hold at output ports, where the
       flow and sign-off, which time the banks by their views, read +3.0 ps
       and +10.1 ps.
     - Open. The balance must use the routed bank latency, which comes with
       the trunk held on M6 and M7 (R5-2). Trial run 27 asked for 321 ps in
       place of 250 behind the bank pins and ended its ECO at -84.7 ps on
       paths inside the top, so it was not kept. A trial trim that kept the hold
       buffers on every path to an output port removed 23,594 in place of
       32,962, which we estimate at 7.2% of the cell area, over the 7%
       limit, so run 26 trims them too.
     - Flat timing on top run 26; the project's clock check on top run 26;
       trial top run 27.
   * - R5-6
     - high
     - Synthesis mapped each reset synchroniser's test bypass
       (``test_mode ? rst_n : second``) at the top as an OA222 that keeps the
       consensus term ``rst_n | second``. With ``test_mode`` held at 0 the
       reset pin still enters the gate, so sign-off's crossings check traced
       ``rst_n`` unsynchronised to the port clock-gate enables, the bank
       stations' reset registers, the arbiter and ``control_rst_n`` (whole
       sign-off run on top run 26, stopped before its verdict).
     - Fixed in the ECO stage: both gates are rebuilt as the equal AO22
       (``tm & rst | ~tm & second``) after a check of their pins
       (``flow/scripts/reset_bypass.tcl``). The same gate in shift mode now
       leaves ``rst_n`` the only source of nine reset registers. The shift
       mode of the SDC gives ``rst_n`` a zero input delay, so that its
       one-period bound reaches them.
     - Sign-off crossings on top run 28: 3 of 3 pass; flat timing on top
       run 28 rebuilt with the shift reset budget (0 unconstrained
       endpoints).
   * - R5-7
     - medium
     - Sign-off's electrical check found three outputs (``req0_ready``,
       ``rsp0_valid``, ``rsp1_valid``) driven straight by logic, the AND2 of
       each flop with the synchronised reset. The route stage left a hold
       buffer before each, and the ECO's hold trim took it out (whole
       sign-off run on top run 28).
     - Fixed in the ECO stage: the trim keeps a hold buffer that drives a
       port, and every buffer that drives an output is kept from the
       repairs (32 outputs on top run 30).
     - ``signoff run --only slack,electrical`` on top run 30.
   * - R5-8
     - high
     - The layout tool's extraction prices the via stacks of long wires
       lower than sign-off's, which gives each cut of V1 to V7 a resistance
       of 8.2 to 17.2 ohm. On top run 28 sign-off saw the bank clock pins
       16.7 ps later at FF than the flow did, and hold at the bank inputs
       missed by 5.3 ps (247 endpoints), and setup from the bank outputs by
       4.5 ps at SS (21 endpoints), where the flow read +10.3 and +0.1 ps.
       The tool ignores a cut resistance set in the database.
     - Mitigated in the ECO stage: captures at the bank clock pins take
       25 ps of hold uncertainty (17 ps over the SDC's), the read data
       inputs a min input delay 20 ps earlier (on run 30 sign-off read input
       hold up to 20.9 ps worse, median 8.9 ps, and 127 input paths missed
       at FF), and the repairs a setup margin of 8 ps. On run 31 sign-off's
       timing meets hold at every corner (+2.7 ps at FF), but setup at SS
       missed by 2.2 ps on eight paths from the bank outputs, whose bank
       clock pin sign-off puts 14.7 ps later. The ECO then sizes up the slow
       buffers on setup paths from the banks that keep under 25 ps; on run 36
       OpenSTA on an extraction with sign-off's cut resistances reads setup
       +1.6 ps at SS and hold +2.7 ps at FF. The stages before the ECO keep
       the gap, and the bank's own views were extracted the same way.
     - Whole sign-off runs on top runs 28 and 30; OpenSTA on runs 28, 30,
       31 and 36 with both extractions; ``signoff run --only
       slack,electrical`` on top runs 30 and 31.
   * - R6-1
     - high
     - The re-plan keeps the bank's 230 ps from its pin to its latest
       register, although bank v5 measures up to 292 ps. With 292 ps the sum
       is 25 + 310 + 292 = 627 ps, 658 ps with the late derate, over the
       640 ps limit.
     - Open. The bank's tree has 11 levels (tree builder report of bank
       v5). Trial bank v8 changes only the macros' taps and keeps the
       latest register at 298.7 ps. The bank tree itself is the next trial.
     - ``make check-clock-l1_bank`` on bank v5 and trial bank v8.
   * - R6-2
     - high
     - The 310 ps top share rests on an uncalibrated wire and buffer model
       with about 5 ps to spare, and the plan does not show the routed
       layers behind the gap between 397 ps counted by stage and the 466 to
       478 ps measured on run 36.
     - Calibrated on trials T1 and T3. Routed bank pins came about 12% after
       the tree stage's price in both. Along T3's H, held on M6 and M7, each
       ``BUFx24_ASAP7_75t_SL`` took 30 to 38 ps, against 27 ps in the model,
       and the steps were 95 um, not 120 um. The plan now lays the H at
       about 177 um, the spacing of least delay for that buffer.
     - Tree stage and ``make check-clock-highworth_l1`` on top run 36 and
       trials T1 and T3, and the arrivals along T3's H (run record *Clock
       re-plan trials*).
   * - R6-3
     - high
     - Skew inside a bank is 95.1 ps against 60 ps, and the plan names no
       change to the bank's tree that removes it. Up to 30 ps of early macro
       clock leaves about 30 ps for the flip-flops.
     - Fixed in trial bank v8. The macros hang only on nets that clock
       flip-flops (``CLOCK_MACRO_FEED``), since a tag macro fed from a net
       near the root came 73 ps early. The bank's skew falls to 50.1 ps, its
       registers' own spread. Not yet in the committed settings.
     - ``make check-clock-l1_bank`` on trial bank v8.
   * - R6-4
     - high
     - Across the block the plan gives no budget to the top's own
       flip-flops, which must also land within 120 ps of the latest bank
       register, and two banks in different quadrants share only the trunk
       to the centre of the H.
     - Open. On trial T1 the top's flip-flops come at 570.5 to 622.3 ps and
       the latest bank register at 701.9 ps, 131.3 ps across (run 36:
       137.6 ps). Bank v8 moves no register, so the top's balance must aim
       at the routed bank's register arrival.
     - ``make check-clock-highworth_l1`` on top run 36 and trial T1.
   * - R6-5
     - high
     - The plan does not state to which clock edge the 300 and 330 ps port
       delays refer. Against the ideal edge, west port registers clocked
       near 565 ps would miss output timing and input hold.
     - No change. The port budgets count from the mean clock arrival at the
       registers (*Highworth-L1 design specification*, section Timing
       budgets), which the constraints take from a register clock pin, and
       sign-off's slack check times them so.
     - Whole sign-off run on top run 36 (``slack``, 42 of 42), ``make
       budgets``.
   * - R6-6
     - high
     - The plan gives the fabric side the longer wire, though a 450 ps
       external delay leaves only 358 ps inside the block, and it gives no
       stations for fabric requests, fills and credits over the longer
       distance.
     - Open. On trial T1, whose east strip took the spare 123 um, the worst
       paths after the ECO run from the east groups to the west response
       ports (-95.4 ps), because the east end of each lane moved further
       from the west edge. The fabric port paths were not the worst.
     - Route, ECO and finish of trial T1.
   * - R6-7
     - medium
     - The derates cost about 30 ps of hold on each of 18,688 boundary bits,
       and the plan gives no estimate of hold buffer area against the 7%
       limit.
     - Measured rather than estimated. Hold buffers are 6.54% of the top's
       cell area on run 36 and 6.70% of the bank's on trial bank v8
       (limit 7%).
     - ``make check-cells-LEVEL`` on top run 36 and trial bank v8.
   * - R6-8
     - medium
     - "Up to 30 ps ahead" is a bound with no target, and the plan counts
       only the gains of an early macro clock, not the setup that the macro
       inputs lose.
     - In trial bank v8 the macros come 23.6 to 33.9 ps after the
       registers' mean, and two data macros 10.1 and 10.9 ps ahead. Bank
       setup falls from +23.3 to +1.2 ps at SS and flat hold is +6.6 ps at
       FF, both met.
     - ``make check-clock-l1_bank`` and ``make check-flat-l1_bank`` on
       trial bank v8.
   * - R6-9
     - medium
     - The plan does not say how the flow keeps the trunks on M6 and M7, nor
       how many M5 tracks the bank's pin plan keeps free beside the clock
       pin.
     - Tried. Trial T3 sets the router's clock layers to M6-M7, which
       holds every trunk of the H on M6 and M7 (the column nets to the bank
       pins excepted), and the bank pins came only 12 to 18 ps earlier
       (447.9 to 466.0 ps), because the nine repeaters take 306 ps. The
       bank's pin plan was not changed. Trial T4 spaces the repeaters at
       180 um.
     - Trials T1 and T3, and the arrivals along T3's H (run record *Clock
       re-plan trials*).
   * - R6-10
     - medium
     - A 50 um west strip must carry some 2,300 port nets north and south to
       the 130 um mouth of the spine, and run 36's empty strip does not show
       that 50 um is enough.
     - Confirmed. Trial T1 with a 50 um west strip routed to -229.2 ps
       (run 36: -93.5 ps) with congestion in the strip, and -95.4 ps after
       its ECO. Trial T2 with 100 um read -186.1 ps after its ECO, on the
       request buses to column 3. The banks stay in place until the top's
       placement is set up again for the move.
     - Route and ECO of trials T1 and T2 (run record *Clock re-plan
       trials*).
   * - R6-11
     - low
     - The changed sections do not restate the straps and bank power
       connections for the moved banks or the split of the 3% static drop
       between the levels.
     - The split stands in the locked limits (2.0% top, 1.0% bank). The grid
       script places the straps by query of the bank instances, so it
       follows a move.
     - Sign-off ``grid`` and ``ir`` on the first moved top that is
       routed (pending).
   * - R6-12
     - low
     - The root buffer's position is not given, and measured from the pin
       the longest new trunk is 677 um, not 665 um.
     - The root stands 5 um east of the clock pin (``CLOCK_ROOT_INSET``).
       The plan's lengths count from the root.
     - Floorplan and tree stages of trial T1.
