Mutant survivors
================

Sign-off draws 30 mutants of the RTL and 20 of its control logic and runs the
bench against each. The whole run of layout r7 (commit 3366ee7) caught 27 of 30
and 18 of 20, above the bars of 85% and 70%, and left five survivors::

  survivor 8 (all): rtl/bie_regs.sv:260: u_regs.power_state[2] stuck at 0 in 'power_state != POWER_DRAIN',
    in the logic of u_regs.b_lost
  survivor 21 (all): rtl/bie_counters.sv:82: 'events[i] && (low == 16'hFFFF)' stuck at 0,
    in the logic of u_pipe_b.u_counters.g_count[2].carry
  survivor 29 (all): rtl/bie_power_ctrl.sv:115: 'next == STOP' stuck at 0, in the logic of u_power.open_next
  survivor 97 (control): rtl/bie_mbist.sv:50: u_pipe_a.u_mbist.start stuck at 0 in '!start',
    in the logic of u_pipe_a.u_mbist.stepping
  survivor 104 (control): rtl/bie_table_port.sv:277: '!write' stuck at 1, in the logic of u_pipe_a.u_table.is_register

Each got a test written from the interface, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test
     - result
   * - 21
     - pipe B's counter 2 no longer carries into its upper half
     - new run ``counters``: 65,600 empty-list descriptors a pipe at line rate with a copy
       held on each lane take ``ACCEPTED``, ``DROPPED_EMPTY`` and both ``STALLS`` counters
       past 65535, and a snapshot is compared with the model
     - caught (``DROPPED_EMPTY`` of pipe B reads 0x40 for 0x10040)
   * - 29
     - the clamps close one cycle early, as the sequencer enters ``STOP``
     - ``power``: ``test_mode`` is raised in ``DRAIN`` or ``STOP`` with both pipes idle, so the
       clamp register must hold the clamps open through ``OFF`` and the next turn-on
     - caught (the first pipe-B read never ends)
   * - 104
     - a write to a read-only pipe-A register answers OKAY
     - ``tables``: the model answers ERROR for every write to a read-only register, on both
       pipes, as the address map says
     - caught
   * - 8
     - a pipe-B access waiting while the sequencer is in ``DRAIN`` is not reported lost
     - none can be written
     - survives, unreachable at the ports
   * - 97
     - a restart of pipe A's test in the cycle of its last read is checked one read longer
     - none can be written
     - survives, not observable under the interface

With these tests the whole sign-off run at commit 9d5fcad, on the same layout,
caught 29 of 30 (96.7%, two others proved equivalent) and 19 of 20 (95%), and
coverage rose to 99.1% of lines and 99.4% of branches. That run ended in
SIGNOFF PASS with the same timing, power and drop figures as the first.

Both survivors closed at layout r8
----------------------------------

- Survivor 8's guard is removed from the RTL (review row R23). A pipe-B access
  is refused unless the sequencer is in ``RUN``, and only a ``POWER_CTRL``
  write ends ``RUN``. The bridge carries one command at a time, so that write
  can't arrive while a pipe-B access waits. The other way in, ``RUN`` entered
  from ``OPEN`` with ``ON`` already cleared, needs two commands within 11 core
  cycles, and the bridge spaces them at least 18 cycles apart. Coverage agreed:
  the branch that set ``b_lost`` was never taken.
- Survivor 97 is caught. The restart fault behind it (review row R22) is
  fixed in the RTL, and the ``mbist`` run now restarts a running test at every
  cycle from three before to three after its last read on both pipes, and
  compares ``BIST_STATUS`` with the model. In the draw of the whole sign-off run
  at commit 544ebf0 the same mutant is number 98::

    98,control,caught,test=mbist,"rtl/bie_mbist.sv:50: u_pipe_a.u_mbist.start stuck at 0 in '!start',
      in the logic of u_pipe_a.u_mbist.stepping"

  With the mutant, a restart in the cycle of the last read lets the old test's
  last check through, and done and pass come up two cycles into the new test;
  the run reads ``BIST_STATUS 00000003 after the restarts 0 cycles from the last
  read``.

That run caught 30 of 30 mutants (100%, two others proved equivalent) and 20 of
20 control mutants (100%). Coverage is 99.74% of lines and 99.71% of branches;
the only lines missed are the sequencer's ``default`` arm
(``rtl/bie_power_ctrl.sv`` lines 83 and 84), which no legal state reaches.

Release 1.1
-----------

Release 1.1's sign-off configuration draws from the patched copy of the RTL,
so the draw moves where the patch changed a line. With ``make function`` at
commit 759fc85 it caught 30 of 30 mutants (two others proved equivalent) and
20 of 20 control mutants, with coverage at 99.74% of lines and 99.71% of
branches, the same two lines of the sequencer's ``default`` arm missed. One
mutant of the draw sits in the new logic, the TTL test's gating of the valid
outcome, and the ``latency`` run catches it on the first expired descriptor::

  6,all,caught,test=latency,"rtl/bie_flow_lookup.sv:85: 'entry_valid & ~expired' stuck at 1
    in 'entry_valid & ~expired & entry.valid', in the logic of u_pipe_a.u_flow.out_valid"

The opposite fault, an expired test that never fires, is the
``ttl_not_dropped`` case of ``make bench-probes-bad``: the ``workload`` run fails
on the first copy of an expired descriptor.

Release 1.2
-----------

Release 1.2's configuration draws from the copy with both patches. With
``make function`` in CI's fresh clone of commit f0c93d8 it caught 30 of 30
mutants (two others proved equivalent) and 20 of 20 control mutants, with
coverage at 99.74% of lines and 99.71% of branches, the same two lines of the
sequencer's ``default`` arm missed. The draw holds no mutant on the new lines
(the pass-bit register in ``bie_regs.sv``, its read-back, and the gating of
the TTL test in ``bie_flow_lookup.sv``). The nearest is again the TTL test's
gating of the valid outcome, now on line 87, caught by ``latency``. Two more
draws, ``--seed 2`` and ``--seed 3``, also held none on the new lines:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survived
     - proved equivalent or set aside
   * - default
     - 30 of 30, 20 of 20
     - none
     - 2
   * - ``--seed 2``
     - 26 of 30, 19 of 20
     - 5: the bridge's ``settle`` reset constant, a counter's carry constant,
       ``mbist_mode`` in the BIFT table grant, the clock gate's test enable,
       ``core_reset_seen`` in the AHB side's ``xfer_done``
     - 2
   * - ``--seed 3``
     - 28 of 30, 19 of 20
     - 3: the core-reset synchronizer's first stage never reset, a drain
       marker's lane test, ``~mbist_mode`` in the walker's read enable
     - 3

Both seed draws pass the bars (26 of 30 and 14 of 20). Their survivors lie in release 1.0's logic and
are left open (listed in the README). The new logic is covered by three bad
cases of ``make bench-probes-bad``: ``pass_bit_ignored`` (the TTL test without
the pass bit, which fails ``latency`` on the copies of passing descriptors that
never come), ``pass_bits_not_reset`` (a register that ``rst_n`` does not clear,
which fails ``reset_core`` when ``PIPE_ENABLE`` reads back 0x30 after the
reset) and ``ttl_not_dropped``. In the bench's development, eight hand-made
mutants of the new logic were run against it in scratch copies, outside the
repository: a lost reset, bit 5 never written, a write by any global register
write, bit 4 not read back, the pass bit inverted, pipe B wired to bit 4, bit 5
writable only while pipe B is on, and the bit sampled one cycle late. All were
caught, the last only once ``backpressure`` checked the exact cycle at which a
write's new value takes over, three cycles before the first descriptor that the
same write's cleared enable refuses.

Three-lane derivative
---------------------

Review row R31 asks a test for each of the eight survivors of the draws with
``--seed 2`` and ``--seed 3`` on release 1.2's sources. The derivative's RTL
moved or rewrote several of their lines, so each was inserted by hand at its
nearest equivalent into a scratch copy of the derivative's sources, one
changed line each (the mutants in one pipe were put into both, which can only
make them easier to catch), and the derivative's bench ran against each
copy. Only the mutated lines were read.

.. list-table::
   :header-rows: 1

   * - mutant (draw, number)
     - as inserted at three lanes
     - caught by
     - first failing message, or why no port shows it
   * - the bridge's ``settle`` reset constant (seed 2, 6)
     - ``settle <= 2'b01`` in ``bie_reg_bridge.sv``, so a request pending
       across a short ``rst_n`` pulse is replayed after it
     - ``reset_core``
     - ``BIFT word written across a 0.3-cycle rst_n pulse 3.25 ns after its
       address phase answered ERROR and reads a2e265c0, old 30c8f160, new
       a2e265c0, before the core can have written it``
   * - a counter's carry constant, pipe A's ``PACKETS_DONE`` (seed 2, 9)
     - the constant is gone at three lanes (the carry is a registered sum
       bit); two versions: a carry never taken, and an extra carry as the
       lower half passes 0x7FFF, the old mutant's effect
     - ``counters`` and ``counters_b``
     - ``AHB read 1002c (pipe A PACKETS_DONE) returned 00000001, expected
       00010001`` and ``returned 0001ffff, expected 0000ffff``
   * - a drain marker's lane test (seed 3, 31)
     - ``marker_lane[k] == '0`` inverted, all lanes of both pipes
     - every run that writes ``DRAIN`` on an idle pipe, ``backpressure`` among
       them
     - ``AHB read 10004 returned 00000001, expected 00000000``
   * - ``mbist_mode`` in the BIFT table grant (seed 2, 11)
     - ``~mbist_mode`` made 1 in ``table_grant``
     - survives
     - An access that already waits in the table port when ``mbist_mode``
       rises does reach the grant (review row R47), and no run swept that
       case; see section Release 1.6.
   * - ``~mbist_mode`` in the walker's read enable (seed 3, 96)
     - the term made 1
     - survives
     - The walker reads only for packets in the pipe, the descriptor links are
       not ready in ``mbist``, and the mode changes only with both pipes idle.
   * - the clock gate's test enable (seed 2, 14)
     - ``SE`` tied to 1
     - survives
     - Pipe B's clock then runs in ``OFF``, where pipe B is held in reset and
       clamped, so only power changes.
   * - ``core_reset_seen`` in the AHB side's ``xfer_done`` (seed 2, 108)
     - the term made 0
     - survives
     - A transfer that waits for the old acknowledge to fall ends with ERROR
       a few ``hclk`` cycles later, because the core's reset also clears the
       acknowledge; the interface bounds no wait states.
   * - the core-reset synchronizer's first stage never reset (seed 3, 13)
     - a copy of ``bie_sync`` without the reset of ``meta`` for
       ``u_core_reset_sync`` alone
     - survives
     - No run released both resets close together. The window that the
       mutant widens is review row R46's fault, a write performed and
       answered ERROR, which the interface does not allow; since release 1.6
       the synchronizer has no reset, so this mutant no longer exists.

Three of the eight were caught and five survived.
Mutant 6 is caught only since ``reset_core`` checks when the core can have
written a word cut by a short reset (review row R38): the pulses that fall
3.25 ns after the address phase come before the earliest SRAM cycle of the
write, at least 4.18 ns after it, so a word written there was replayed. The
survivors 11, 96, 14, 108 and 13 were run with the bench before that change
of ``reset_core`` and not again after it. Four counters of the derivative
never pass 0xFFFF in the bench (``DROPPED_INVALID`` of both pipes,
``DROPPED_EMPTY`` of pipe A and ``DROPPED_TTL`` of pipe B): each would need a
stream of 65,535 descriptors, about 6.5 s, which the bench's twelve runs have
no room for.

The whole sign-off run of the derivative's layout r20 caught 29 of 30 and 18
of 20 in its default draw, above the bars, and left three survivors::

  0 (all): rtl/bie_lane.sv:271: u_pipe_a.g_lane[2].u_lane.output_valid stuck at 0 in '!output_valid',
    in the logic of u_pipe_a.g_lane[2].u_lane.empty
  96 (control): rtl/bie_mbist.sv:50: u_pipe_a.u_mbist.start stuck at 0 in '!start',
    in the logic of u_pipe_a.u_mbist.stepping
  109 (control): rtl/bie_table_port.sv:312: 'state == REPLY' stuck at 1, in the logic of
    u_pipe_a.u_table.rsp_rdata

Survivor 96 is release 1.0's survivor 97 again: the derivative's ``mbist``
run was trimmed to three restarts a pipe to stay within the run's time, and
pipe A no longer restarts in the cycle of its last read, which is where the
mutant shows. Their better tests are not in the bench yet, and they stand open.

The bench then got a test for each (patch at the commit after b41c194): a
packet with a single set held on each lane in turn must keep ``STATUS`` busy
(survivor 0, ``backpressure``: ``AHB read 10008 returned 00000001, expected
00000000``), pipe A's memory test restarts in the cycle of its last read again
(survivor 96, ``mbist``: ``BIST_STATUS 00000003 after the restarts 0 cycles
from the last read, expected 00000000``), and ``hrdata`` must be 0 at the OKAY
of a table write, which the interface now states (survivor 109, ``latency``:
``AHB write 18800 answered OKAY with hrdata ffffffff, expected 0``). With that
bench, CI's ``make function-lanes3`` in a fresh clone of commit 3a3cecf caught
30 of 30 and 20 of 20 (two others proved equivalent), with coverage unchanged
at 99.77% of lines and 99.73% of branches.
A first version of the ``hrdata`` check also covered register writes, which
return the register, and failed on ``DRAIN``; it was narrowed to table writes.

The whole sign-off of layout r21 (working build at commit bae0948) ran that
bench and caught 30 of 30 and 20 of 20 in its default draw (two others proved
equivalent), with the same coverage (``runs/layout_r21.rst``).

Low-power part
--------------

The low-power part runs release 1.2's locked bench on its own RTL (``make
function-lp``, then the whole sign-off of r26 at commit 17134f8): 30 of 30
and 20 of 20 caught in the default draw (two others proved equivalent), with
99.74% of lines and 99.71% of branches. Two of that draw's mutants lie on the
SRAM gates (a gate's clock inverted, caught by ``tables``; a wrapper's
enable stuck at 0 at ``ce_in``, caught by ``latency``).

The seed draws (``signoff run signoff/smilax_bie_lp.toml --only mutants
--seed 2`` and ``--seed 3``, working build at commit dc3df42) both passed the
bars, with four survivors each::

  seed 2: bie_reg_bridge.sv:123: bit 0 of a constant inverted in 'if (!rst_n) begin',
          in the logic of u_bridge.settle
  seed 2: bie_counters.sv:87: bit 15 of a constant inverted in 'low == 16'hFFFF',
          in the logic of u_pipe_a.u_counters.g_count[3].carry
  seed 2: bie_bift.sv:37: mbist_mode stuck at 0 in '~mbist_mode',
          in the logic of u_pipe_b.u_bift.table_grant
  seed 2: bie_reg_bridge.sv:106: 'wait_ack_low && core_reset_seen' stuck at 0,
          in the logic of u_ahb.xfer_done
  seed 3: bie_sync.sv:11: u_bridge.u_core_reset_sync.meta is never reset
  seed 3: bie_clock_gate.sv:9: test_enable inverted at pin SE of
          u_pipe_b.g_lane[1].u_lane.u_sram.u_clock_gate.u_icg
  seed 3: bie_counters.sv:204: 'queued[k] != '0' inverted,
          in the logic of u_pipe_a.u_counters.marker_lane
  seed 3: bie_set_walker.sv:157: '~mbist_mode' stuck at 1 in '~mbist_mode & ~word_arrives',
          in the logic of u_pipe_b.u_walker.read_enable

The survivor on the gate's test enable holds pipe B's lane-1 bank gate open
in every functional cycle: the macro then sees every clock edge with
``ce_in`` as before, so it changes power and not function, and it stays
listed for that reason. The other seven lie in release 1.0's and release
1.2's logic, which the part does not change; the counter carry is one of the
four counters that never pass 0xFFFF in the bench, kept as stated, and the
others stand open as the releases' own seed survivors do.

Release 1.6
-----------

Two survivors of the seed draws had rested on faults of the design, not on
the reach of the bench. The survivor on the core-reset synchronizer widened
review row R46's window, a write performed and answered ERROR, which the
interface never allowed; the survivor on ``mbist_mode`` in the BIFT grant
lived because a table access that waits in the port when ``mbist_mode`` rises
was never answered (R47), and no run swept that case. The mend removes the
synchronizer's reset and ends such an access with ERROR, and the bench's
``reset_ahb`` and ``mbist`` runs now sweep both cases (``mbist`` on the BIFT of
both pipes).

The whole sign-offs of r27 to r30 caught 30 of 30 and 20 of 20 in the default
draw of each part (two others proved equivalent), with 99.75% of lines and
99.71% of branches on the standard, fast and low-power parts. On the standard
part the seed draws (``signoff run signoff/smilax_bie_std.toml --only mutants
--seed 2`` and ``--seed 3``, working build) passed the bars and left::

  seed 2: bie_reg_bridge.sv:126: bit 0 of a constant inverted in 'if (!rst_n) begin',
          in the logic of u_bridge.settle
  seed 2: bie_counters.sv:87: bit 15 of a constant inverted in 'low == 16'hFFFF',
          in the logic of u_pipe_a.u_counters.g_count[3].carry
  seed 2: bie_clock_gate.sv:9: g_scan_ao[0].u_clamp.enable stuck at 1 at pin SE
          of u_power.u_clock_gate.u_icg
  seed 2: bie_reg_bridge.sv:109: 'wait_ack_low && core_reset_seen' stuck at 0,
          in the logic of u_ahb.xfer_done
  seed 3: bie_counters.sv:204: 'queued[k] != '0' inverted,
          in the logic of u_pipe_a.u_counters.marker_lane
  seed 3: bie_set_walker.sv:156: '~mbist_mode' stuck at 1 in '~mbist_mode & ~word_arrives',
          in the logic of u_pipe_b.u_walker.read_enable

In the ``--seed 3`` draw the mutant at the synchronizer is now its first stage
stuck at 1, caught by ``latency``.
The ``--seed 2`` draw was run with the bench of commit 90ac919, whose
``mbist`` sweep covers pipe B's BIFT, and caught ``mbist_mode`` stuck at 0 in
pipe B's BIFT grant; with the bench before it (commit 04f3882) that mutant
had survived. The ``--seed 3`` draw was run with the bench of 04f3882. The
six survivors lie in release 1.0's logic, which the mend does not touch, and
stay open: the derivative's bench catches the ``settle`` constant, the carry
constant and the drain marker's lane test (section Three-lane derivative),
tests that the standard part's bench does not have, and the clock gate's test
enable, ``xfer_done`` and the walker's read enable survive there too, for the
reasons given in that section.
