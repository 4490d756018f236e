Detailed route: violations stall at a few hundred
==================================================

The first detailed route of the placement of 18:52 ran with the router's
default of 64 rounds and eight threads. The violations fell quickly and
then stopped falling::

  [INFO DRT-0199]   Number of violations = 16373.
  [INFO DRT-0199]   Number of violations = 6247.
  [INFO DRT-0199]   Number of violations = 5509.
  [INFO DRT-0199]   Number of violations = 880.
  ...
  [INFO DRT-0199]   Number of violations = 300.
  [INFO DRT-0199]   Number of violations = 585.
  [INFO DRT-0199]   Number of violations = 343.

  Viol/Layer        met1   met2   met3   met4
  Metal Spacing        2      1      9      3
  Short              108    120     88     12

Most of the wire is on met1 (881 mm of 2,348 mm), and the shorts sit on
met1 to met3. The global route had already overflowed where nets cross
the macro rows and in the dense logic near x = 2,710 um (see the global
route record). Sign-off later found the remaining shorts on four line
buffer nets routed straight across ``g_macro[2]`` and ``g_macro[6]``. The run was stopped in its 21st round, 25 minutes in, because
the stage's antenna loop would have rerouted with up to 64 rounds again
for each repair.

The stage now stops the main route at 20 rounds and makes one antenna
repair with at most 6 more rounds, so that the database is written with
whatever is left, and the count is judged at sign-off. In the second run
the violations reached 343 after 20 rounds, the antenna repair added 240
diodes on 75 nets, and the 6 further rounds ended at 649 violations with
10 antenna nets left. Cutting the rounds is no fix: the nets that cross
the macro rows must be routed round them.
