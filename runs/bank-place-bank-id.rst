Bank placement: bank number straight from its pin
=================================================

The first placement of ``adf_bank`` (121 x 98 um, SS, 909 ps) missed setup by 86 ps:

.. code-block:: text

   Setup at SS after place
   worst slack max -86.0
   tns max -2067.0

Every failing path started at ``bank_id``, which the bank's SDC gives half the period outside
(454.5 ps), and ran through the request-select modulo and the configuration decode to the
SRAM enable and address pins and to ``cfg_ack``. Register-to-register paths had 251 ps to spare
before placement. With ``bank_id`` made a false path in a scratch session, the same placement
read +55.7 ps, which confirmed the cause.

``bank_id`` is tied at the top, so we registered it at the bank's pin (``bank_number`` in
``adf_bank``) rather than write an exception for it. The outline was refitted at the same time
so that the utilization came out at 53%.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - before, RTL without the register
     - 121.00 x 98.00
     - 54.5% at floorplan
     - -86.0
     - -2,067
   * - after, bank number registered
     - 120.96 x 99.36
     - 53.3%
     - +60.3
     - 0
   * - commit b4405f2, ``scan_en`` held by case analysis
     - 120.96 x 99.36
     - 53.0%
     - +57.3
     - 0

The five worst paths after the fix run from ``scan_en`` to scan-enable pins at +60.3 ps. That
run timed ``scan_en`` as a functional input. The functional SDC now holds it low by case
analysis (commit b4405f2), so those paths drop out, and the rerun's worst paths are the
``xb_`` outputs at +57.3 ps against their 682 ps outside budget. Hold was not repaired at
this stage (+11.4 ps at SS with ideal clocks).
