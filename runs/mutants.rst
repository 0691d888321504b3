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

The two survivors that stay
---------------------------

- Survivor 8: a pipe-B access is refused unless the sequencer is in ``RUN``, and
  only a ``POWER_CTRL`` write ends ``RUN``. The bridge carries one command at a
  time, so that write can't arrive while a pipe-B access waits. The other way in,
  ``RUN`` entered from ``OPEN`` with ``ON`` already cleared, needs two commands
  within 11 core cycles, and the bridge spaces them at least 18 cycles apart.
  Coverage agrees: the branch that sets ``b_lost`` (``rtl/bie_regs.sv`` line 298)
  is never taken. The logic is a guard that no port sequence reaches.
- Survivor 97: only a ``BIST_CTRL`` write that restarts pipe A's running test in
  the exact cycle of its last read shows a difference, and then done and pass
  come up while the new test runs, as they do without the mutant for a restart
  one cycle later. The interface defines ``BIST_STATUS`` after a restart only once
  the new test ends (Memory test section of the interface), so no bench check can
  tell the two apart.

The probe behind survivor 97 also showed that a restart one cycle after the last
read of a running test shows done and pass for about 20,000 cycles while the new
test runs, from fail bits the restart has already cleared. The interface now
says that software restarts a test only once it is done, and that the status is
defined again when the new test ends. The RTL is unchanged.
