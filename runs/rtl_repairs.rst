Port and register-crossing repairs
==================================

Eight faults broke rules of the Plantain-TRN specification and interface document at the ports
and at the register crossing. Three of them (the warm reset after a table write, PASS_THRESHOLD
during a search and rst_reg_n meeting an access) could leave wrong trained codes or a wrong
register write in a system that follows the documents. Each was mended at its cause in the RTL
of main as it stood, with the release 2.1 clock gating in place, and both levels were laid out
again and signed off at both grades.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Rule
     - Commit
     - Cause and mend
   * - A warm reset keeps the TRAINED transfers that a search completed
     - 8a0f3fb, 1ba1261
     - The table wrote its SRAM and set the valid bit whatever rst_n was, while the
       configuration bus sent no transfer under rst_n, and the lane's configuration stage
       cleared a transfer that had left the top. The table write now follows rst_n like the
       transfer, and only a cold reset clears the lane's stage.
   * - The running search keeps the PASS_THRESHOLD that it started with
     - 7f2b1ca
     - The search compared each map word with the live register. It now takes an 8-bit copy
       at its start, behind the search's data gate.
   * - After a TABLE write the word and the lane hold the later of the two writes
     - 9411f6d
     - The register file wrote the table and sent the TRAINED copy in two steps, so a search
       write of the same entry could fall between them. Both now happen at one edge.
   * - A map read waits at most 272 ck_quarter cycles for a 2-D search
     - b44aafa
     - A queued search started in the first idle cycle whatever register read waited. A
       waiting map read now holds back the next search start.
   * - Retrain starts are RETRAIN_STAGGER cycles apart
     - 8450be1
     - The round stepped one channel index a cycle. It now starts the next enabled idle
       channel in one step, and all of them together with RETRAIN_STAGGER 0.
   * - A read takes 26 slots when the controller grants at once
     - 1be1c84
     - The sweep waited for a read's counts before it requested the next window (34.5 slots).
       It now requests as the codes return, and the counts still reach their point's
       accumulator before the next window opens.
   * - The register operands hold from the rise of req to the rise of ack
     - 05ed436
     - The port reset cleared the held operands while the core decoded them. They now have no
       reset and load only on a request's rising edge outside reset.
   * - Any rst_reg_n pulse resets both sides of the register port, and with rst_phy_n low is a
       cold reset
     - da3ad19
     - The core side's reset and the cold decode were plain flops that a short pulse could pass
       between edges. The core side now has a synchronizer that rst_reg_n clears at once and that
       releases two ck_quarter edges after the ck_reg side, and the cold decode holds until the
       ck_phy family is released.

The mends add 11 flops to the top (8 for the threshold copy, 2 asynchronous-clear synchronizer
flops that stay out of the scan chains, 1 for the cold decode) and none to the lane.

Repair bench
------------

A bench of its own, tests/trn_repair_tb.sv, has one run per rule, and the sign-off counts it as an
extra bench in coverage and mutants. It reads only trn_top's ports. Stimuli are aimed from a
calibration search (the lane's update request and SEARCH_CYCLES), and each run checks its own aim
where a wrong aim could pass. The operand hold of the register crossing cannot be seen at the
ports in RTL simulation, so an RTL assertion (operands_held_in_access in trn_top) checks it.
``make repair-faults`` plants each mend's reverse in a copy of the RTL; every run fails on the RTL
before its mend and passes after it.
