.. ============================================================================
.. index.rst
.. Documents of dpd_adapt
.. ============================================================================

====================
dpd_adapt: documents
====================

``dpd_adapt`` is the predistortion adaptation engine of an eight-module RF amplifier controller, a flat block in
IHP SG13G2 with 13 SRAM macros. Its documents are listed below.

=============================  ===================================================================================
Document                       Contents
=============================  ===================================================================================
Specification                  function, number formats, memories, BIST, timing budgets, floorplan, power grid
Interface specification        ports, capture and link protocols, APB map and registers, requests that meet,
                               resets of each domain, firmware sequence
Microarchitecture              units, wrappers and the signals between the units
Integration notes              pin order, port budgets, clocks and resets, power taps and IR-drop share, scan,
                               hand-off views, bring-up sequence
Design review                  faults found in the plan, their fixes, and the tests and runs that cover them
=============================  ===================================================================================
