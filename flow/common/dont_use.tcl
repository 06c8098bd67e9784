# The platform's thin cells crowd the routes. DFFHQx4 and DFFLQx4 have no scan twin, and
# scan flops, clock gates and latches come only where the RTL or the scan step puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DLLx2* DLLx3* DHL*}
