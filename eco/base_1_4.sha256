# Release 1.4 (71b0fa0), build/layout of its release build from a clean clone with LAYOUT_THREADS=8, hashed by scripts/check_base.py --write (the GDS with the dates of BGNLIB and BGNSTR set to zero)
e22c3424120c439c4a2023903d3a6bcccd8ce3a7a224f5f9d8ad8df1a07827da  8_route.def
44b5204e01a3be00a868a3d731ada6b278ad0cce39caa9d32d408209a03bce44  aquifer_dgr.gds
