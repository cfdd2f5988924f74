Release 1.1: output mask
========================

Release 1.1 adds a per-subband output mask in CONTROL bits 15:8 as a functional ECO on release 1.0. A burst of a
masked subband leaves with ``out_valid`` low, decided once at its first beat, and everything else behaves as in
release 1.0. The interface specification (Masked subbands) gives the behaviour at the ports.

Release 1.0's rtl/ and tb/ stay as they are, and the change lives here as two patches against them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``rtl.patch``
     - the mask register on the ring side, its load pulse in the core copies, the extra output clock edge at a
       CONTROL copy, and the mask copy and per-burst drop in the output stage
   * - ``tb.patch``
     - the testbench runs for the mask (``mask_control``, ``mask_workload``, ``mask_burst``, ``mask_all``,
       ``mask_reset``)
   * - ``design.json``
     - the design description of the patched copy

``make eco-source`` copies rtl/ and tb/ to build/eco/src and applies both patches there with the first path
component stripped, so the patches name their files as ``a/rtl/...`` and ``b/rtl/...`` (or ``tb/``). The copy is rebuilt whenever a source file or a
patch changes, and an empty patch is skipped. A patch that no longer applies stops the target.
