snezka-dpd documents
====================

The engine is a two-antenna digital predistortion design for an LFE5U-85F. Its documents are:

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - Design specification (specification.rst)
     - link format, latency, number formats, actuator, aligner, capture, covariance array, solver, table
       generator, protection, firmware sequence and resource budget
   * - Host and pin interface (interface.rst)
     - pins, QSPI protocol, register map, outcomes where requests meet
   * - Clock and reset plan (clock_reset.rst)
     - clocks, domain resets, frame counter, clock crossings, protection timing
   * - Design review (design_review.rst)
     - failing cases found in the plan, their fixes and the tests that cover them
   * - Board and host hand-off (handoff.rst)
     - pins by bank, termination, reference and reset sequence, far-end requirements and assumed figures, host
       bring-up, alarms and recovery, build and version registers
