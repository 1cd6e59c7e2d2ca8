START register cases
====================

Commit bd6436b loads start_mask only in the core access that writes START, so that its crossing
from ck_reg is qualified like the other register operands. The bench had written START only from
idle, with one kind of sweep per write and never as the first access after a reset. Two cases now
write it as the Plantain-TRN interface document allows (sections Register map, Register notes and
Register port), and the sweeps that follow are compared with the reference model's case files.

- test=reg_during_training. Channels 0 to 6 run the retrain round's 2-D sweeps, and channel 7 has
  just taken an update window for TABLE writes. START is then written between two TABLE reads with
  2-D bits for channels 0, 3 and 7 and phase bits for channels 1 and 7. Only channel 7 is idle, both
  of its bits are set, and it must run the 2-D sweep. STATUS must show all eight channels busy, and
  channel 7's map, table and FAIL are checked against the eye_basic case.
- test=reg_reset. A register-port reset cuts an ID read, and the START of the phase sweeps is the
  first access after it, raised in the first ck_reg cycle after rst_reg_n rises. The ID reads that
  follow the other resets keep their place. An ID read cannot show a port that acts on its reset
  operands, because the ID address is 0.

Both runs pass on the RTL of bd6436b.

Bad designs
-----------

Each case was run once against a copy of ``rtl/`` with a deliberate bug, built in the build folder
with the Verilator flags of the sign-off bench and run without random initial values, as the
sign-off bench runs. ``rtl/`` itself was not touched. The patches are committed in
``tests/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Patch
     - Bug
     - First error
   * - start_mask_late.patch
     - start_mask loads one cycle after the START access, so a START acts with the mask of the one
       before
     - reg_during_training: ``STATUS busy 7f after START of 2-D 89 and phase 82 with channels 0 to
       6 busy``; reg_reset: ``STATUS busy 00 right after START of ff``
   * - start_both_bits_phase.patch
     - both bits of a channel start the phase sweep
     - reg_during_training: ``channel 7: grant without a training read in the middle of a sweep``
       (reg_reset passes)
   * - reg_request_no_reset.patch
     - the port's request flop is not cleared by the port reset, so the request raised during the
       release is never seen rising
     - reg_reset: ``STATUS busy 00 right after START of ff`` (reg_during_training passes)

The bench before this change passes reg_reset on the third patch, since its reads after the resets
all go to ID. The steps for one patch, from the project root::

  mkdir -p build/h3_dev/variants/NAME && cp -r rtl build/h3_dev/variants/NAME/
  patch -p1 -d build/h3_dev/variants/NAME -i $PWD/tests/faults/NAME.patch
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
    --prefix Vbench --top-module trn_top_tb -o bench --x-initial unique --x-assign unique \
    --Mdir build/h3_dev/variants/NAME/obj CELLS tb/models/*.v \
    (the copy's trn_pkg.sv, common/, lane/ and top/ files) tb/trn_top_tb.sv
  make -C build/h3_dev/variants/NAME/obj -f Vbench.mk -j 4
  build/h3_dev/variants/NAME/obj/bench +verilator+seed+1 +test=reg_reset +period_ns=0.94118

CELLS is a file with the two kit cells that the RTL instantiates (BUFx4_ASAP7_75t_R and
ICGx2_ASAP7_75t_R), taken from the models that ``scripts/sim/cell_models.tcl`` writes. The patches
follow the format of the sign-off fault list, so each can become a ``[[fault]]`` entry with
``fails = "bench"``.

Register reset during a map read
--------------------------------

The START case after rst_reg_n was also tried with the reset cutting a map read that waits for the
search of another channel (test=reg_reset_map_read). The interface document drops such a read and
serves the next access normally (section Shared resources and ordering). The RTL does not: the
register-port reset clears the port's core side, but the register file stays in its map state
until the search ends, and then acknowledges the next request without performing it.

::

  ERROR 29518.217 ns, ck_phy cycle 31369: STATUS busy 00 right after START of fe
  ERROR 31438.217 ns, ck_phy cycle 33409: TABLE[8] (channel 1 DQ 0) is 82d94e71, expected 81594c74

The START was acknowledged about 1 us after its request, once the search had ended, and no sweep
started. A copy of the RTL whose map state returns to idle when access_valid falls passes this run
and the eleven listed runs. The RTL is frozen and was not changed, so the run stays out of the
design's run list until the RTL is fixed. A TABLE or configuration access cut the same way ends
within a few ck_quarter cycles, before the next request can reach the core, and was not tried.
