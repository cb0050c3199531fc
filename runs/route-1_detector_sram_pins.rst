route-1: partition SRAM pins off their tracks
=============================================

The first detailed route of the partition stopped at once, before any wire was laid:

::

  [ERROR DRT-0073] No access point for u_decision_path.u_survivor_ram_1.u_macro/rd_out[0] (fakeram7_128x64).
    520 pins have none (fakeram7_128x64/addr_in[0] FN: 2, fakeram7_128x64/addr_in[0] N: 2, ...)
    520 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every signal pin of all four SRAMs was affected. The pins are horizontal M4 squares on the macro's
left edge, and M4 tracks lie at 12 nm plus a multiple of 48 nm. Seen from the bottom of the macro,
the pin centres lie at 12 nm plus a multiple of 48 nm (``addr_in[0]`` at 19.548 um), and seen from
its top at 36 nm plus a multiple. The core starts at 1.08 um, which is 24 nm past a multiple of
48 nm, so an upright SRAM flush with the bottom of the core had every pin 24 nm off its track. The
north SRAMs, flush with the top of a core 116.37 um high, were 42 nm off.

The SRAMs must stay flush with the core corners, because the floorplan check holds them there. So
every copy is now flipped upside down (``MX`` in the east, ``R180`` in the west, which still face
the engines), which puts the south copies on their tracks. The north copies then need a core
height that is a multiple of 48 nm, and one more row (432 rows, 116.64 um) gives exactly that.
The die grows from 98.982 x 118.53 to 98.982 x 118.8 um. Utilization at detailed
placement moves from 54.0% to 53.8%, and the floorplan check passes all 61 checks.

==================  ===================  ========================  ==========================
run                 SRAM orientation     core height               detailed route
==================  ===================  ========================  ==========================
route-1             ``MY`` / ``R0``      116.37 um (431 rows)      stopped, 520 pins blocked
route-2             ``R180`` / ``MX``    116.64 um (432 rows)      0 violations, 3 s
==================  ===================  ========================  ==========================

The top reads the partition's height from its abstract, so its floorplan follows without an edit.
Any text that still gives the die as 118.53 um high is out of date.
