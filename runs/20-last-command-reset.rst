LAST_COMMAND after a core reset: a top bench case and a spoiled copy
====================================================================

A copy of the RTL whose core reset leaves ``LAST_COMMAND``'s command field as it was
passed every CI step at 8d71b0e. Commit 7454d77 adds the top bench case that fails on
it, and a CI step that shows the case failing on that copy. No RTL, constraint, flow or
sign-off setting changed, so the layouts and every layout figure are release 2.1's. This
record covers run 72, CI at 7454d77, and run 73, the whole sign-off and the release
verdicts at 7454d77.

Why no test saw the fault
-------------------------

The fault is one line in ``rtl/top/register_block.sv``: in the reset branch of the
register that holds ``LAST_COMMAND``, ``last_command <= '0;`` becomes an empty
statement, so a core reset clears the seen flag, bit 16, and leaves bits 15:0 holding
the last command. The interface gives the register a reset value of 0.

- Every core reset case of the top bench (``core_reset_case``, ``core_reset_in_check``,
  ``dark_line_reset``) sends commands at the first edges after the release, as those
  cases test which edge takes the first command. The command taken at E3 overwrites
  the field before any read.
- At power-up the field holds whatever the flip-flops start with. The Verilator runs
  start them at zero, so the first read after the power-up reset cannot tell.

Test added
----------

The resets run now ends with ``core_reset_no_command``: after ``dark_line_reset``'s
command (0xE4F0) it reads ``LAST_COMMAND`` and requires the seen flag set and a
non-zero field, so that the case can tell the fault; it then asserts and releases the
core reset with no command queued, checks that no command was sent over the reset,
and reads ``LAST_COMMAND`` twice: once against the bench's model, once against 0x00000
with its own message. It ends with ``check_everything``, which reads every top
register and every lane register against the model.

``tests/cases/register_reset/last_command_reset.patch`` is the fault, and
``make check-register-reset-spoiled`` (in CI, beside the other steps) requires the
resets run to pass on the sources and fail on the spoiled copy::

    register_reset spoiled: unspoiled sources, runs resets
    resets          3.0 s  BENCH PASS
    register_reset spoiled: last_command_reset: Deliberate fault: LAST_COMMAND that a core reset does not clear
    register_reset spoiled: last_command_reset resets: BENCH FAIL resets: 3 errors, first error at cycle 83780: read 0003: 0000e4f0, expected 00000000 (mask ffffffff)
    register_reset spoiled: every case fails, took 61 s

The resets run in the four-state simulator passes on the sources and fails on the
spoiled copy with the same three errors. All twelve top runs pass in Verilator.

Run 72: CI at 7454d77
---------------------

``.ci/run`` from a clean clone with an empty home folder, alone: 23 of 23 steps passed
in 1,064 s, against 678 s for 22 steps in run 71 at 0850b96. The sign-off step took
783 s of it (the lane's mutants 781 s, the top's 722 s); the new step ran beside the
others in 76 s. Sign-off's bench, coverage and mutation checks on the new top bench:
lines 98.3%, branches 97.8%, 26 of 30 mutants caught, as in run 69.

Run 73: sign-off and release verdicts at 7454d77
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clone took
4,850 s and exited 0; on the same build ``make release`` took 2,516 s and
``make check-handoff-cases`` 95 s, and both exited 0::

    stats_lane: SIGNOFF PASS stats_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    concentrator: SIGNOFF PASS concentrator: 30 passed; not applicable: lock, frozen, rebuilt, record
    release: stats_lane: SIGNOFF PASS stats_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
    release: concentrator: SIGNOFF PASS concentrator: 31 passed; not applicable: lock, frozen, rebuilt

The 16 own checks, the hand-off checks and the stricter antenna deck passed.
``runs/signoff.csv``, renewed by the run, is unchanged from run 69's, and the timing,
coverage and mutation figures of both reports equal run 69's (top ``func150`` setup
+0.082 ns, shift hold +0.012 ns; lane ``func150`` setup +0.256 ns). Every step took
longer than in run 69, which took 2,459 s: the release 2,516 s against 1,564 s, the
stricter antenna deck on the top 1,799 s against 1,016 s; CI took 1.6 times run 71's
time. The cause was not looked into. The top's
sign-off noted that its twelve bench runs took 44 s in all, over the 40 s above which
it says gate simulation and mutants are slow; in run 72 the same runs took 35.4 s.
``runs/release-2.1-run73`` holds the excerpts of the sign-off and release verdicts, the
hand-off cases and the stricter antenna deck. The own checks', hand-off checks', spare
and power excerpts of this run equal run 69's in ``runs/release-2.1-run69`` but for the
run's name and the times taken, and are not repeated; nor are the pictures, as every
layout figure is the same.

What failed or went unchecked
-----------------------------

- The power-up value of ``LAST_COMMAND``, before the first command, is not read in any
  run; the new case reads it after a second core reset, which shows the fault in both
  simulators.
- A probe at 7454d77 removed each reset assignment of ``rtl/top/register_block.sv`` in
  turn (21 copies) and ran the top's resets and registers runs. With the new case, the
  removed resets of ``command_seen``, ``last_command``, ``last_bin``, the ``SITE_BINS``
  fields and the site counters fail the resets run; at 8d71b0e ``command_seen`` and
  ``last_bin`` passed it too. Sixteen copies pass both runs:

  - ``pending`` and ``reg_ack``: they are 1 at a core reset only while a register
    access is in flight or in its acknowledge cycle, and no case asserts the reset
    then; a stale ``pending`` would acknowledge a request before E3.
  - ``overflow``: no case asserts the core reset with an ``OVERFLOW`` bit set, which a
    read of ``OVERFLOW`` after the release would show.
  - The other thirteen, read from the RTL and not proved: ``forwarded``, ``cfg_valid``,
    ``answer_valid``, ``request_write``, ``bus_write``, ``request_addr``,
    ``request_wdata``, ``bus_addr``, ``bus_wdata`` and ``answer_data`` are used only
    together with ``pending`` or ``cfg_valid``, or are loaded again at the first edge
    after the release or when a request is taken; ``reg_rdata`` is defined only with
    ``reg_ack``; and ``bin_toggle`` and ``bin_seen``, once they differ after a reset,
    load ``SITE_BINS`` from ``LAST_BIN``, which the reset clears, and a zero field
    changes no site. So no output can show these resets.

  The first two groups can be shown at the ports and have no test; they are listed
  here, not mended.
