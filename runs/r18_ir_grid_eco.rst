r18: the alternative supply grid of the IR study with the repair stage (rejected)
================================================================================

The flow of r17 with a supply grid that has wider M7 straps, wide macro
straps on M5 and denser M8 and M9 (own check: 1.70% and 2.07% at the
sign-off macro powers, against 2.89% and 2.90% with the committed grid).

Detailed route: 80 markers. After the repair stage with its router pass:
347 markers. The router pass over the repaired nets tore up the crowded
channels. The grid was not measured by sign-off's IR check and was not
taken; the variance of the router pass led to swaps first (r17).
