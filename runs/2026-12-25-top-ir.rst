Top supply drop on the new outline
==================================

The whole sign-off run of the top on the new outline
(runs/2026-12-25-top-signoff.rst) failed its drop check on VSS::

    FAIL  ir           1 of 2 items passed, 1891 s
        fail drop/VSS: 3.1156 % (at most 2.5), 21.8 mV at u_retry_buffer.g_column[3].g_sram[1].u_sram.u_macro (423.439, 208.896)

Cause
-----

The drop analysis feeds the grid from the die's bumps, listed under
``[power]`` of the top's sign-off configuration: one bump of each rail every
43.2 um, VSS offset by half a pitch both ways, each feeding the two M9 straps
of its rail at four points. The list had been written for the earlier outline
of 421.6 x 234.4 um. The new outline, 440.208 x 244.62 um, holds one more
column of VSS bumps (x = 426.2 um) and one more row of VDD bumps
(y = 231.6 um), which the list left out, so the east SRAMs and the top rows of
the band were fed from bumps up to 60 um away.

Fix
---

The list now holds every bump of the 43.2 um grid whose four feed points lie
inside the outline: 480 points on VDD and 400 on VSS, in place of 400 and
360. The layout is unchanged. The drop check alone, on the same layout with
the corrected list (``--only ir``):

=====  ===================  ===================
rail   before               after
=====  ===================  ===================
VDD    within 2.5%          1.59%, 11.1 mV
VSS    3.12%, 21.8 mV       1.66%, 11.7 mV
=====  ===================  ===================

The slice adds 0.32% inside its own outline
(runs/2026-12-25-slice-signoff.rst), 1.98% in all against the 3% shared
between the levels.
