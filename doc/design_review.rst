Design review
=============

Each row below is a fault in the plan shown by a concrete case, with the fix
taken into the plan and the interface and the bench run or flow run that covers
it. Rows R1 to R18 were found in the plan before design work; R19 was found by
the four-state netlist simulation of the first routed layout (run r6). Rows R20
to R23 were found by reading the constraints, records and bench of the signed-off
layout r7 against the interface. R24 and R25 were found in the review of release
1.0, and R26 lists the risks of the expired-descriptor change of release 1.1. R27
was found in the review of release 1.1, and R28 lists the risks of the metal-only
pass-bit change of release 1.2. R29 was found in the review of release 1.2, and
R30 lists the risks of release 1.3's 1.25 GHz speed grade. R31 and R32 were
found in the review of release 1.3, R33 to R36 in the review of the three-lane
derivative's plan, and R37 lists the derivative's own risks. R38 and R39 were
found by the derivative's bench, R40 by its equivalence proof and R41 by its
layout on the frozen outline (run r21). R42 to R44 were found in the review of
the low-power part's plan (its L1 to L3), and R45 by the low-power part's
first layout (run r22). R46 to R48 were found by sweeps of the bus against the
interface and by reading the crossing constraints after release 1.5. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pipe B left reset one cycle before its clamps opened. With ``desc_b_valid``
       held, it took descriptor D inside while the port showed not ready, then
       again after the clamps opened, so every copy of D left twice. Turning off
       closed the clamps on a queued copy, which the buffer manager could pop unseen.
     - serious
     - Clamps open with reset still asserted, reset ends two cycles later. Turning
       off clears the enable, drains (or discards and counts with ``FORCE``), then
       resets, clamps and stops the clock.
     - ``power``: off and on in mid-traffic with ``desc_b_valid`` held, no duplicate
       or lost copy, counters checked
   * - R2
     - Shifting the always-on chains through the sequencer's last state opened the
       clamps, and unknowns from an unpowered pipe B reached ``scan_b_out``,
       ``copy_b_*`` and always-on flops. A clamp register with a synchronous reset
       was random from power-on until the clock ran.
     - serious
     - The clamp register is a non-scan flop with an asynchronous reset to
       isolated, loading only while ``test_mode`` is 0.
     - four-state netlist simulation with pipe-B outputs unknown over a functional
       run, an always-on scan shift through every sequencer state, and a power-on
       case with clocks stopped
   * - R3
     - A reset of one domain alone replayed or corrupted AHB transfers: a core
       reset between bitmap words left half a row of zeros, the core replayed a
       write after its reset, ``desc_a_ready`` stayed high for an edge after
       ``rst_n`` fell, and ``hresetn`` cleared held address and data in use.
     - serious
     - Staging records written words and refuses an incomplete commit; the core
       waits for the request to be low after its reset; a core-reset flag ends a
       pending transfer with ERROR; hold registers are not reset; every ready and
       valid output is gated by the asynchronously asserted reset.
     - ``reset_core``, ``reset_ahb``, ``reset_b``: each reset alone in mid-traffic and
       mid-transfer, then an access in the first cycle after it ends
   * - R4
     - Sets SI 0, 2, 4 and 6 all go to lane 0, so the packet takes four cycles, half
       of line rate. No design with one copy per lane per cycle meets both the lane
       rule and line rate for every list of four sets.
     - serious
     - The lane rule stays. Line rate is stated for up to four sets with at most two
       per lane, and the rate of any list is given by a formula.
     - ``workload`` (copies per 1000 cycles); ``backpressure`` asserts the stated
       rate for uneven parity
   * - R5
     - Pipe B has four to six VDD_SW bumps for about 100 mA at 1.25 times peak, 16 mA
       or more each, where a grid of the usual density reads well over 2.4%.
     - serious
     - The grid is sized from a drop analysis of the placed design with SRAM powers
       per macro and bumps as pads; M8 and M9 nearly solid over the SRAMs.
     - drop analysis at placement in runs/, then the sign-off drop check on every
       routed layout for VDD, VDD_SW and VSS
   * - R6
     - After power-up about half the flow entries read valid with random pointers, so
       a descriptor could send up to 256 copies.
     - moderate
     - A per-pipe enable, cleared by reset, gates ``desc_p_ready``.
     - ``power``: no descriptor taken before ``PIPE_ENABLE`` is set
   * - R7
     - Rewriting a two-word set list in place gave a packet between the writes SI 4
       twice and SI 6 never.
     - moderate
     - Lists change by writing new words and switching the flow entry; a drain
       marker tells software when the old words are free.
     - ``tables``: list switch under traffic, every packet sees one list whole
   * - R8
     - One BFIR-id per pipe gave flows in two sub-domains the same BFIR-id.
     - moderate
     - The BIFT word carries a 12-bit BFIR-id per sub-domain beside the base.
     - ``tables``: header fields of two sub-domains
   * - R9
     - Each bitmap write held a lane for a cycle, and a read per word would cost eight.
     - moderate
     - A row is read once into the read buffer; the cost per access is stated.
     - ``tables``: cost of a bitmap access under load
   * - R10
     - Hold buffers on about 1,400 SRAM inputs and scan were missing from the size,
       putting utilization at 56 to 58% in the planned core.
     - moderate
     - The outline is sized from the repaired area at RTL freeze.
     - cell counts by stage in runs/, utilization check
   * - R11
     - Counter snapshots in the always-on registers would need about 224 more clamps.
     - moderate
     - Counters and snapshots stay in the pipe and return over its 32-bit read path.
     - clamp count in the floorplan check
   * - R12
     - In ``mbist`` a core reset turned pipe B off and AHB could not reach the power
       bit, so its SRAMs were never tested and a poll for done hung.
     - moderate
     - Power control stays reachable in ``mbist``; a BIST start for a pipe that is off
       answers ERROR.
     - ``mbist``: pipe B powered from reset in ``mbist``, and a start while off
   * - R13
     - The 620 ps and 450 ps budgets fit only if they include the port delays.
     - moderate
     - Budgets are stated as arrival times.
     - placed timing reports in runs/
   * - R14
     - After ``hresetn`` the manager issues a write in the first cycle, with ``hready``
       high from the default subordinate, while our flops are still held by the
       reset synchronizer. The write is lost and answered OKAY.
     - serious
     - Address-phase flops have no reset and load on ``hready``; the data phase waits
       until the reset has ended and the transfer has run.
     - ``reset_ahb``: a write in the first cycle after ``hresetn`` with ``hready``
       driven as an interconnect does, read back
   * - R15
     - ``hresetn`` pulses while the core runs a slow bitmap row read. A new read raises
       the request while the old acknowledge is still to come, and the old
       acknowledge completes the new read with the wrong data.
     - serious
     - The core marks an access withdrawn when it sees the request fall, finishes it
       without acknowledging, and only then takes a new request.
     - ``reset_ahb``: ``hresetn`` during a bitmap row read, then a register read that
       must return its own value
   * - R16
     - A row read between bitmap writes overwrote the shared staging register, and a
       commit then wrote seven words of another row. Words of two rows could also
       complete one commit.
     - serious
     - Staging and the read buffer are separate. Staging records pipe, table and
       entry; a write to another entry starts over, and the commit then answers ERROR.
     - ``tables``: words 0 to 6 of row 5, a write of row 9, word 7 of row 5 answers
       ERROR and row 5 is unchanged
   * - R17
     - With ``test_mode`` set the clamp register cannot load, so ``scan_b_out`` reads 0
       unless the always-on functional logic first opens the clamps, and a fault there
       hides pipe B from test.
     - moderate
     - A test pin, ``test_b_open``, opens the scan-output clamps while ``test_mode`` is
       1. It is held low while VDD_SW is off.
     - scan shift simulation of the pipe-B chains with ``test_b_open`` high
   * - R18
     - The copies dropped by a forced turn-off were counted in the pipe, whose counters
       are cleared by that turn-off, so the count could never be read.
     - moderate
     - ``FORCED_DROPS`` is an always-on register, readable while pipe B is off.
     - ``power``: forced turn-off with ``copy_b_ready`` low, count read while off
   * - R19
     - A chain ends on whatever flop is nearest its output pin, often one without a
       reset, so after a functional reset the scan outputs read unknown until the
       first capture; a board that watches them sees ``x``.
     - moderate
     - Every chain leaves through an AND cell that ``test_mode`` opens: the always-on
       and AHB chains through their own gates, the pipe-B chains through their clamps,
       whose enable is ``test_mode`` and (clamp register or ``test_b_open``). All scan
       outputs read 0 while ``test_mode`` is 0.
     - four-state netlist simulation, short run after reset: no scan output unknown
   * - R20
     - ``func`` and ``mbist`` held the clamp register's output open by case analysis,
       and the layout constraints false-pathed it, on the claim that it never moves
       there. It moves at every turn-on and turn-off, so this was an untimed path
       inside one clock with nothing to show that the late clamp outputs are
       harmless. Timed at 840 ps on layout r7 it misses by 428 ps at SS.
     - moderate
     - The exception stays, and the bench asserts what it assumes
       (``clamp_change``): in the cycle before the enable changes, the cycle of the
       change and the next, each clamp output keeps its value or feeds no port or
       always-on register that takes it. The constraints name the assertion.
     - ``make bench-probes``, which runs every bench run inside a wrapper that
       reads the design's signals; ``power`` makes and checks 8 turn-ons and
       turn-offs, three of them forced. It fails on a variant that releases pipe
       B's reset in ``START``, so that the clamps open with its valid outputs not
       0 and the buffer manager ready, and on one that closes the clamps on
       entering ``STOP``, while the sequencer still reads idle
   * - R21
     - ``shift`` held ``scan_en`` at 1 and the other modes at 0, so the scan-enable
       tree to about 11,000 scan flops and every capture path at test speed were
       timed in no mode, setup or hold.
     - moderate
     - ``shift`` holds only ``test_mode`` and leaves ``scan_en`` to the timer, so it
       times shift, the scan-enable transition and capture (Test section of the
       plan).
     - sign-off timing of ``shift`` at SS, TT and FF
   * - R22
     - A ``BIST_CTRL`` write one cycle after a running test's last read restarted the
       test, but the old test's finish still set done and pass, from fail bits the
       restart had cleared, for about 20,000 cycles. A tester polling
       ``BIST_STATUS`` passes memories that were never tested.
     - serious
     - The restart drops the old test's finish, so a write that starts a test clears
       done and pass in the cycle it is taken, whatever state the old test is in.
       The interface states the rule again without exceptions.
     - ``mbist``: restarts at every cycle from three before to three after the last
       read, both pipes, status checked every cycle in the wrapper; the BIST
       netlist run restarts at one after, at and one before the last read
   * - R23
     - The register file kept a guard that ended a waiting pipe-B access with ERROR
       once the sequencer left ``RUN`` and ``DRAIN``. No port sequence reaches it:
       only a ``POWER_CTRL`` write ends ``RUN``, and the bridge carries one command
       at a time. Its cells served no function and one mutant of it survived.
     - minor
     - The guard is removed.
     - bench runs ``tables``, ``power`` and ``reset_b``; the mutant record
   * - R24
     - The abstract obstructed M1 to M6 only where the block has shapes, so a top
       router could route through the block below M7, where the block's sign-off
       never saw a foreign wire. The specification gives routes over the block
       the M7 bands alone.
     - serious
     - M1 to M6 are obstructed whole, with an opening at each signal pin on its
       layer (the pin grown by the layer's wide-metal spacing, out to the die
       edge).
     - the views read-back check (``make layout-views-check`` on the built
       abstract, ``make views-check`` on the committed one), which fails on an
       abstract with an opening in M3 away from the pins and on one with a pin's
       opening obstructed
   * - R25
     - The count guard of ``clamp_change`` had never been seen to fail alone, so a
       probe that watches a net that no longer changes would pass the assertion
       without judging one clamp change.
     - moderate
     - A bad case moves the clamp enable onto a new net and leaves the probed
       ``clamp_open`` undriven. The design still works, and the power run fails
       only on the guard (0 clamp-enable changes seen for 8 turn-ons and
       turn-offs).
     - ``make bench-probes-bad``, which also requires that no per-change message
       appears and that the guard is the run's only error
   * - R26
     - The expired-descriptor change touches the drop decision, the packet-slot
       return, the in-flight count behind idle and the drain marker, and the
       register read path. A TTL-0 descriptor that kept its slot would stop the
       link after four; one left out of the in-flight count would let pipe B turn
       off under it or clear ``DRAIN`` early; one counted as an invalid or empty
       drop as well would break the counters' sum.
     - serious
     - The TTL test uses the flow register, ahead of the entry's ``valid`` and
       ``count``, so exactly one of the four outcomes is taken. The drop returns
       its slot and leaves the in-flight count like the other drops.
     - bench runs ``workload`` (a quarter of the line-rate traffic of both
       pipes expired, back to back at times, with the handshake spacing and the
       live copy rate checked), ``latency`` (expired descriptors ahead of and
       between packets of one flow, on a never-loaded flow, and at the rate
       rule), ``backpressure`` (between two packets of one flow behind stopped
       links, in the cycle of a ``SNAPSHOT`` write, around a ``DRAIN`` write,
       and passing three held packets), ``power`` (on pipe A while pipe B is
       off, and up to a turn-off of pipe B), and random expired shares in the
       sources of the other runs, all counters read against the model; the
       ``ttl_not_dropped`` case of ``make bench-probes-bad``; the netlist
       functional run; sign-off's ``equiv`` of the ECO layout against the
       synthesized changed RTL
   * - R27
     - Release 1.0's sign-off configuration compared its rebuilt views with
       ``views/``, which release 1.1 had replaced with its own, so a released
       configuration failed ``rebuilt`` from the checkout that keeps it.
     - moderate
     - Each release keeps its committed views where its own configuration reads
       them: release 1.0's in ``release/1.0/views`` (restored byte for byte from
       its release commit, and rebuilt with release 1.0's abstract script),
       release 1.1's in ``release/1.1/views``, and the current hand-off, release
       1.2's, in ``views/``. Each release builds its views into a folder of its
       own.
     - ``signoff run --only rebuilt`` of each configuration on its own build
       (``make release-1.0-views``, ``make release-1.1-views``), recorded in the
       release 1.2 run record
   * - R28
     - The metal-only change adds risks of its own. The pass bits' clear runs
       through the data path, so a bit written in the cycle that ``rst_n`` is
       asserted must still clear. ``PASS_EXPIRED_B`` is an always-on bit that
       enters pipe B unclamped, also while pipe B is off. The spare flops add a
       load to two clock leaves, and the read-back of bits 5:4 joins the
       register read path, which holds release 1.1's worst setup slack.
     - serious
     - The clear is synchronous and ahead of the write in the next-state logic,
       as in the design's other registers. An always-on gate drives into pipe B
       the way the enable does, and pipe B's reset and clamps keep its outputs
       defined while it is off. Each spare flop hangs on the leaf of the nearest
       register whose clock path matches its unit's, and feeds its loads through
       a spare buffer. The read-back is mended at the global-register side of
       the read mux, away from the pipes' table read path.
     - bench runs ``reset_core`` (``rst_n`` in mid-traffic with the bits set,
       read back 0 after it) and ``power`` (``PASS_EXPIRED_B`` written while pipe
       B is off and used after its turn-on); the netlist functional run with a
       bit set on one pipe; sign-off's ``equiv``, ``clocks`` (clock slew and
       skew at the two leaves), ``slack`` and ``electrical`` on layout r10,
       recorded in its run record
   * - R29
     - Release 1.2's release run listed ``lock`` as not applicable, because the
       fresh clone that it ran in had no lock beside it, so its record does not
       show the lock check.
     - moderate
     - A release run is made in a fresh clone that has the lock beside it, so
       that ``lock`` passes rather than being not applicable, and the run
       record shows it passing.
     - ``signoff run signoff/smilax_bie_fast.toml --release`` in a fresh clone
       beside the lock, recorded in the release 1.3 run record
   * - R30
     - The speed grade's own risks at 800 ps. The lane's issue decision against
       ``copy_*_ready`` has 380 ps less the uncertainty. The 256-bit word from
       a bitmap bank to the lane's header register crosses the SRAM's own
       clock branch and the lane's. The register read path held release 1.2's
       worst slack. Hold at FF tightens as the SLVT share rises. The AHB
       crossing's bounds follow the core period (one ``clk`` period from
       ``hclk``), so they shrink with it. Drop and power rise with the clock.
     - serious
     - A new synthesis and layout at 800 ps on release 1.0's floorplan, judged
       at placement and at global route; the SRAMs hang on leaves of the
       register tree as before; the repair keeps 10 ps of hold margin; the
       crossing's bound is one period of the capturing clock, by the same
       constraint line; the drop maps count every current 1.05 times for the
       SRAMs' power at the faster clock.
     - sign-off ``slack`` in every mode at SS, TT and FF on layout r11 (the
       issue decision ``copy_a_ready[1]`` to ``credit[1]`` is the worst setup
       path, +40.7 ps), our endpoint classes at 800 ps (``make layout-sta``,
       the bitmap-bank and register-read classes among them), hold at FF
       (+10.0 ps) with the SLVT share of the target check, sign-off
       ``constrained`` and ``exceptions`` (the crossing bounds), sign-off
       ``power`` and ``ir`` and our drop maps, all in the run record of r11
   * - R31
     - Eight mutants of sign-off's draws with ``--seed 2`` and ``--seed 3``
       survive in release 1.0's logic: the bridge's ``settle`` reset constant,
       a counter's carry constant, ``mbist_mode`` in the BIFT table grant, the
       clock gate's test enable, ``core_reset_seen`` in the AHB side's
       ``xfer_done``, the core-reset synchronizer's first stage never reset, a
       drain marker's lane test and ``~mbist_mode`` in the walker's read
       enable. They have stood open since release 1.0.
     - moderate
     - Each gets a test in the derivative's bench, written from the interface,
       that catches it; a survivor that no test at the ports can catch is
       listed with its reason. Two such reasons were wrong: the synchronizer's
       survivor showed R46 and the BIFT grant's R47, and both faults are
       mended in release 1.6.
     - the derivative's bench runs named in ``runs/mutants.rst`` (sections
       Three-lane derivative and Release 1.6), and sign-off's ``mutants``
       with the default draw and ``--seed 2`` and ``3``
   * - R32
     - Release 1.3's fresh-clone build stopped once at a missing folder and
       was run on after the fix, so no uninterrupted ``make signoff`` of a
       release commit is on record.
     - moderate
     - The derivative's release record is one uninterrupted ``make signoff``
       from a fresh clone beside the lock.
     - the derivative's release run record
   * - R33
     - At three lanes each domain gains about 1,900 flops. With release 1.2's
       12 always-on and 11 pipe-B chains, chains would pass 600 flops, over
       the target of about 500.
     - moderate
     - The scan ports widen to 18 always-on and 17 pipe-B chains, with their
       clamps and south-edge pins. Synthesis counted 8,053 flops in each pipe,
       so the first choice of 17 and 16 chains would have left pipe B's chains
       at 504 flops.
     - the chain lengths of the derivative's layout (``scan_chains.txt``) and
       the scan shift of every chain on its final netlist (``make netsim-scan``)
   * - R34
     - The bitmap bank of lane k sits at 0xC000 + 0x2000k and the bank is
       decoded from one address bit, so bank 2 would lie at 0x10000, outside
       the pipe's 64 KB, on the next block's registers.
     - serious
     - Bank 2 takes the free range from 0xA000 to 0xBFFF, and ``haddr`` stays
       18 bits (Smilax-BIE interface, section Three-lane derivative).
     - bench run ``tables``: accesses at the edges of all three bank windows,
       at 0x9FFC and at the offsets that would alias under the old map, each
       against the model
   * - R35
     - At six sets a packet the walker reads the set-list SRAM every cycle, so
       a set-list access can no longer wait for a free cycle at no cost, as
       the interface promised for release 1.2. An access would either starve
       or cost traffic without a stated bound.
     - serious
     - A set-list access waits at most two cycles and then takes the third,
       which costs the pipe one cycle of hand-off, up to three copies; the
       interface states that cost for lists of more than four sets.
     - bench run ``tables``: set-list reads and commits during the six-set
       workload, copies lost per access against the stated bound
   * - R36
     - The cell setting was at first too loose for sign-off's ``size`` check,
       which allows 1.5 times the setting: a setting far above the estimate
       lets a netlist of twice the planned size pass.
     - moderate
     - The setting is twice the estimate of about 51,000 synthesized cells
       (102,000), and the plan compares the estimate with the measured count.
     - sign-off's ``size`` in the derivative's configuration, and the cell
       counts by unit in the plan
   * - R37
     - The derivative's own risks. The window's priority select and the buffer's
       shift into the word places are new logic between registers. Packets can
       end out of order inside the walker, which the descriptor input, the
       counters and the drain marker must follow. The east edge carries 2,316
       copy pins, about all of a 1.3:1 outline's east side, and pipe B's 1,154
       copy outputs cross pipe A's half through 1,219 clamps. Two more banks
       add 24 mW and about 600 SRAM inputs that need hold buffers.
     - serious
     - Lanes computed when a word arrives, so the hand-off starts from
       registers; two done flags through the descriptor input, counters and
       drain marker; pins planned before the outline, each lane's group along
       its bank; placement judged within 5% of the period and global route
       without overflow before detailed routing; the grid checked by
       sign-off's drop at 1.25 times peak with twelve SRAMs.
     - the walker's unit bench (rates, order, window, drain), the bench runs
       ``workload``, ``backpressure``, ``tables`` and ``counters``, the placed
       trial's timing and congestion in ``runs/layout_r12.rst``, and sign-off
       ``slack``, ``routing``, ``drc`` and ``ir`` on the first full pass
   * - R38
     - A pipe-A table write pending across a short ``rst_n`` pulse answered
       ERROR in 3 to 4 of 8 pulses although pipe A's SRAM held the new entry,
       against the interface's "a transfer that ends with ERROR has no
       effect". The core clears its response registers and acknowledge at
       the first edge of the reset, so a write performed at that edge or up to
       one ``hclk`` period before it loses its response. Every release since
       1.0 behaves so.
     - moderate
     - The interface states the exception (Smilax-BIE interface, sections
       AHB-Lite and Resets): such a write is performed once, before the
       reset, never replayed, and software writes the entry again after an
       ERROR around a core reset. A change of the bridge that kept the
       acknowledge through the reset was tried in the derivative and left out:
       it needed unreset control registers in the crossing and still answered
       some writes late. The releases keep the bridge as signed off.
     - bench run ``reset_core``: short pulses 0 to 3 ``hclk`` cycles after a
       write's address phase, ERROR with the new word accepted only where the
       core can have performed the write before the reset, and the word read
       again later for a replay
   * - R39
     - With a word buffer of four places, a mix of different six-set lists
       missed line rate (5,860 copies per 1,000 cycles), although every list
       alone held it: no word was read ahead of the window, so a packet whose
       first word holds sets of two lanes left the third lane idle.
     - serious
     - Five places (``WORD_DEPTH`` = 5), so one word is read ahead.
     - bench run ``workload`` (6,000 copies per 1,000 cycles) and the walker's
       unit bench, which replays the bench's mix and checks every lane
       against the window rule in every cycle
   * - R40
     - The equivalence proof of the derivative's synthesized netlist gave no
       answer within 46 minutes, where every release proves in minutes. The
       walker's packet queue has five places behind 3-bit pointers, so the
       RTL reads x at pointers 5 to 7 and the netlist some value, and the
       proof had to show that no run from reset reaches them.
     - minor
     - The proof takes an x of the reference as any value, as synthesis
       does. Its soundness rests on the walker wrapping both pointers from 4
       to 0, so that no run from reset reaches 5 to 7. A queue of eight places
       would take the x out of the reference, but it changes frozen RTL and
       was not made.
     - ``make equivalence-lanes3`` (proved in about 10 s until release 1.6;
       undecided since the core-reset synchronizer lost its reset, and out of
       CI, so sign-off's ``rtl`` and ``equiv`` stand alone for the
       derivative); the same job found a swapped gate input on the walker's
       SRAM address. The
       bound itself is checked in CI by the walker's queue bench
       (``make walker-lanes3-bench``): both pointers below five and the count
       at most five in every cycle, with the queue full 49 times in 12,937
       cycles of long lists behind stalled lanes. The same bench stops on a
       walker whose write pointer does not wrap
       (``make walker-lanes3-bench-bad``)
   * - R41
     - On the frozen outline the copy pins move to other tracks, and the
       detailed route left one corner-spacing fault on M4 between the wire of
       ``copy_a_data[299]`` and the pin of ``copy_a_data[300]`` (run r21).
     - serious
     - The repair on sign-off's parasitics routes again every net in the
       detailed route's violations, with its own nets.
     - run r21 (``7_eco_drc.rpt`` empty) and sign-off's ``routing`` and
       ``drc`` checks on r21
   * - R42
     - The released tree script takes each SRAM clock pin off before the tree
       and hangs it on a copy of the leaf buffer found by following the pin's
       net to registers. With a gate in the wrapper that net reaches no
       register, and the smallest gate gives about 203 ps of slew at TT into
       the macro's 25 fF pin, over the 60 ps bar. The macro clock comes later,
       which costs hold on the 1,400 SRAM inputs and setup on SRAM-launched
       paths.
     - serious
     - The gate's clock pin is taken off and hung on the parent net of the
       nearest leaf, and the gate is sized to ICGx8DC. The plan gives the
       macro arrivals at SS, TT and FF against r10 and the hold buffers on the
       SRAM inputs (144 against 46).
     - ``make layout-clock-arrivals`` and ``scripts/sram_hold_padding.py`` on
       run r23; sign-off's ``slack`` and ``clocks`` (slew) on r23
   * - R43
     - A lane's output read pointer loads under ``pop``, which follows
       ``copy_*_ready``. A gate would save little and move the issue
       decision's endpoint onto the gate's enable with a larger setup and an
       earlier clock. The descriptor link register (``desc_*_valid``) and the
       AHB address phase (``hready``) are the same case.
     - serious
     - The three groups are excluded by name. The gate report fails on any
       inferred gate whose enable reaches an input port through logic alone.
     - the gate report of ``make synth-lp`` and its bad case ``make
       clock-gates-bad``; sign-off's ``slack`` on run r23 (the issue class
       ``copy_*_ready`` to the lanes)
   * - R44
     - ``ICG*`` stands in the don't-use lists of synthesis and of the flow,
       so no gate can be inferred and the part would land near 121.8 mW.
     - serious
     - The gate cells are freed for the low-power part alone
       (``FLOW_CLOCK_GATES``, and the synthesis setting of ``make
       synth-lp``). The releases keep their lists and their layouts.
     - the gate table of ``make synth-lp`` (174 register gates, 8,626
       flops) and the power by class of run r23; ``make
       release-1.0-synth-check`` and the release checksums
   * - R45
     - The tree builder places buffers that join no group outside the pipe-B
       fence. On run r22, 68 leaf buffers that drive pipe-B gates alone stood
       on the strips around the fence on VDD, and one dropped 4.5% of VDD.
     - serious
     - After the tree, each clock buffer whose loads all lie in pipe B joins
       pipe B at the middle of its loads before legalization.
     - sign-off's ``ir`` on run r23
   * - R46
     - With both resets low, ``hresetn`` rising and ``rst_n`` rising 0 to 4
       ``hclk`` cycles later, a write captured during the AHB domain's
       internal reset could be performed and answered ERROR: 2 ``PIPE_ENABLE``
       and 1 BIFT write of 96 timings each, and a ``POWER_CTRL.ON`` write that
       turned pipe B on. The bridge's core-reset synchronizer was cleared by
       the AHB reset to "core out of reset", so for two ``hclk`` cycles after
       that reset the request went to a core still leaving its reset, and the
       flag then ended the performed transfer with ERROR. Every release since
       1.0 behaves so.
     - serious
     - The synchronizer is not reset; the AHB reset ends two ``hclk`` edges
       after ``hresetn`` rises, by which time both stages hold the core's
       flag. The interface states that such a transfer follows the reset rules
       as if its address phase completed when the AHB reset ends. Layouts r27
       to r30 carry the change.
     - ``reset_ahb``: 102 writes of ``PIPE_ENABLE`` and a BIFT entry at three
       ``hresetn`` phases, ``rst_n`` 0 to 16 quarter ``hclk`` cycles later,
       each ERROR without effect or OKAY with it (14 misses before the
       change)
   * - R47
     - A pipe-block table access waiting in the table port for its SRAM cycle
       when ``mbist_mode`` rose was never answered: the memory test masks
       every grant, so ``hreadyout`` stayed low until ``mbist_mode`` fell and
       the bus, ``BIST_CTRL`` and ``BIST_STATUS`` included, could not be
       reached. One to four of every twelve timings of a BIFT, flow-table or
       bitmap access hung.
     - serious
     - The table port ends such a request with ERROR and no SRAM cycle; one
       whose SRAM cycle came first ends with OKAY. The interface states it in
       section Where requests meet.
     - ``mbist``: 100 table accesses with ``mbist_mode`` rising 0 to 24 core
       cycles after the address phase, each answered within 200 ``hclk``
       cycles, a read's data and a write's effect checked against the answer
       (16 hangs before the change)
   * - R48
     - The clock crossing's bounds and hold false paths were set between
       whole clocks, so in shift the paths from ``scan_en``, timed on ``clk``,
       to the AHB domain's 114 scan flops and its clock gates had no hold
       check and a setup bound that ignores the tree; the layout's constraints
       false-pathed ``scan_en`` too, so no stage repaired them.
     - moderate
     - The exceptions start at the bridge's registers of each clock; the
       layout's constraints time ``scan_en``'s hold into both clocks.
     - sign-off ``slack`` in mode ``shift`` at SS and FF, and ``make
       layout-scan-enable`` on each part (fails on the whole-clock exceptions,
       ``make layout-scan-enable-bad``)
