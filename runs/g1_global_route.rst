=====================================
Run G1: first global route
=====================================

Run G1 routed run C1's database (old power grid) globally with layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Routing
itself took a minute and left no overflow::

  Metal2   250332  121428  48.51%  0 / 0 / 0
  Metal3   428210  224607  52.45%  0 / 0 / 0
  Metal4   604021   84586  14.00%  0 / 0 / 0
  Metal5   662339  123685  18.67%  0 / 0 / 0
  Total   2052551  557670  27.17%  0 / 0 / 0

Antenna repair was the problem. Its first round checked every net for
33 minutes on about one core, found 161 violations and inserted 175
jumpers on 141 nets; the second round's check had not ended after an hour
and the run was stopped. The flow now runs one round after global routing
and one check after detailed routing, and leaves the rest to the sign-off
antenna check.

With the new grid (run F1) Metal4 and Metal5 carry more supply metal and
global routing still ends without overflow::

  Metal2   214893  111888  52.07%  0 / 0 / 0
  Metal3   416745  224453  53.86%  0 / 0 / 0
  Metal4   510636  101335  19.84%  0 / 0 / 0
  Metal5   498309  125333  25.15%  0 / 0 / 0
  Total   1694182  563916  33.29%  0 / 0 / 0
