Release 2.3: restarts that keep reading the sample FIFO, and crossing words held through resets
===============================================================================================

Release 2.3 has the function of release 2.2 and meets two rules of the interface specification in cases where
release 2.2 did not:

* Stream alignment and Requests that meet (Sample FIFO empty). The filter's input stage restarts its own search
  in the cycle after a misaligned sync or a gap mark, and goes on reading the sample FIFO while the rest of the
  data path is in reset. Only the first vector of the new stream waits for that reset to end. Misaligned marks at
  any spacing then cost one core cycle each, and no sample is lost at any rate up to 1% above a quarter of
  clk_core. The same holds when CONTROL.enable is set.
* Requests that meet (Chirp read and a core reset). The ring crossing's chirp answer has no reset, because the
  ring side may be taking it when the core reset comes. It is cleared when the next chirp access starts. Each
  side of the sample FIFO returns its Gray pointer to 0 only once the other side is held, so neither side samples
  a pointer that jumps. Release 2.3's constraints, ``constraints/release_2.3/``, name the two new hold
  synchronizers among the crossing pins, and their notes on the two crossings say the same.

The patches here go on top of release 2.2's in ``eco/sync_clear/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``rtl.patch``
     - the search reset in the scheduler and the input stage that restarts itself, the chirp answer without
       reset, the FIFO sides' holds passed back through synchronizers, and assertions beside each
   * - ``tb.patch``
     - the testbench runs for runs of misaligned marks and for a core reset aimed at the chirp answer's capture
   * - ``design.json``
     - the design description of the patched copy

``make r23-source`` copies rtl/ and tb/ to build/r23/src and applies the patches of releases 1.1, 2.2 and 2.3 in
order, each with the first path component stripped. A patch that no longer applies stops the target.

Release 2.3 is a new layout, made by release 2.0's flow from synthesis on and given spare cells by release 2.1's
spare stage, in ``build/r23``, with its own layout settings (``flow/r23_settings.tcl``) read after release 2.0's.
Release 2.2's metal change is part of its RTL, so the metal change's scripts are not used by it.
