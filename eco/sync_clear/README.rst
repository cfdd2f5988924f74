Release 2.2: STATUS.sync_error cleared where the stream starts
==============================================================

Release 2.2 clears STATUS.sync_error in the core cycle in which the stream starts, where the copies of
CONTROL.enable and map_valid are both 1 and ``stream_enable`` is still 0. Firmware can then clear the bit by
writing enable 0 and then 1, without a core reset and the chirp table load that follows it. The change takes no
new register, because it will be made in the metal layers only. The interface specification (Clearing
STATUS.sync_error) gives the behaviour at the ports.

The patches here go on top of release 1.1's in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``rtl.patch``
     - the clear term in the scheduler's next state of ``status_sync_error``, and an assertion that no sync
       error is detected in the cycle of a start
   * - ``tb.patch``
     - the testbench runs for the clear (``sync_clear_enable``, ``sync_kept``, ``sync_clear_core``,
       ``sync_clear_ring``, ``sync_clear_cycle``) and a timed sample reset with a mask set
       (``mask_sample_reset``)
   * - ``design.json``
     - the design description of the patched copy

``make metal-source`` copies rtl/ and tb/ to build/metal/src and applies release 1.1's two patches and then
these two, each with the first path component stripped. The patches here name their files as ``a/rtl/...`` and
``b/rtl/...`` (or ``tb/``), as the files read after release 1.1's patches. The copy is rebuilt whenever a source
file or a patch changes, and a patch that no longer applies stops the target. ``make metal-function-check`` runs
the sign-off command's lock, design, bench, coverage and mutants checks on the patched copy.

The bench has at most twelve runs, so ``delay`` and ``ramp`` share one run here, and the new tests share
another.
