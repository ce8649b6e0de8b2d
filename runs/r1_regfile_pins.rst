First detailed route
====================

Run R1 was the first detailed route. The router left 1,256 violations, and
1,899 in a repeat, all on M4 at the east edge of the four front-buffer banks
(corner spacing, end of line, and metal spacing to VDD and VSS).

The regfile's supply stripes end 48 nm inside the pin edge, so a VIA45 on a
pin put M4 within 13 to 23 nm of a stripe's end. Placing the macro only puts
its pins on M4 tracks. Each bank is now shifted so that its pin edge lies
exactly on an M5 track, and the via then clears the stripe end by 25 nm.

The next route (run F1) ended with 0 violations.
