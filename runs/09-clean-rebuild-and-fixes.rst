Clean rebuild, whole sign-off of both levels, and the first DRC fixes
=====================================================================

Run 12 rebuilt both levels from a clean checkout at commit 279671e with ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in 28 minutes, and every layout figure repeated run 9 and run
10 exactly. It was the first whole run of the top, with the kit's main DRC rules.

.. code-block:: text

   stats_lane    SIGNOFF FAIL  26 passed; failed: gatesim, record (pending rows no longer failing); open: mutants, faults
   concentrator  SIGNOFF FAIL  26 passed; failed: lvs (pending row no longer failing), faults, record; open: mutants, drc, levels
   drc, main rules: M2.b 54, NW.b1 76, NBL.c 18, NBL.d 76 markers

The gate-level runs of the lane and the top's LVS passed. The DRC markers had two causes:

- M2.b: the top's router lands on a lane pin with a 0.21 um via pad centred on it, which
  overhangs the 0.2 um pin by 5 nm on each side and leaves a notch beside the jog into
  the pin. The lane's pins are now 0.3 um wide.
- NW.b1, NBL.c, NBL.d: cells stood 1.1 um east of the site-0 reorder buffer, against
  well spacing rules of up to 3.2 um. The rows now keep 4 um from a buffer's sides.

Run 13 (the commit that records it) rebuilt both levels with these changes and ran the
whole sign-off again.

.. code-block:: text

   stats_lane    SIGNOFF OPEN  27 passed; open: mutants, faults
   concentrator  SIGNOFF FAIL  25 passed; failed: antenna, slack; open: mutants, drc, levels, faults
   drc, main rules: M2.b 10 markers at lane pins (was 224 in all)
   setup -0.023 ns, func, slow, u_register_block.request_addr[12] to reg_rdata[6]
   antenna u_crossbar.pix_line[20] on Metal3 into u_lane2, ratio 218.76 (limit 200)

The well markers are gone and 44 of the 54 notches. The new floorplan moved the register
block's read path, which the flow's ECO read at +0.124 ns and sign-off at -0.023 ns, and
one crossbar net into a lane now breaks the antenna ratio. Both are open. The own checks
on the routed netlists passed, apart from flat timing, which shows the same path:

.. code-block:: text

   power idle       11.7% of full load, limit 15%
   power one_site   33.4% of full load, limit 40%
   ir both levels VDD  0.365% at 1.25 times full-load power, limit 2.0%
   func   slow      -0.024 setup WNS,  0.125 hold WNS
   func   fast       4.445 setup WNS,  0.045 hold WNS

The faults of the own scan-shift, four-state, power and flat timing checks failed on their
clean copies, since those checks read the folder that each sign-off run empties first.
The top's abstract for the hand-off views stopped in its script. Both are listed in
signoff/pending.
