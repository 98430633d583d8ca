# Written by make release-1.0-hashes RELEASE_BUILD=/var/cache/dmod_rel1_build, the build of release 1.0 (run rel-1).
5c25dd7627a2f3a4807c3cd14da98fb51569845c99386ffbafa5a8804407c1c3  build/dmod_tile/final/dmod_tile.def
76565156881f24b3884b04eb9dead78b2e77e7df59b3491c2232bff9c4dddc05  build/dmod_tile/final/dmod_tile.v
39213925cae1a78ca812b19d866bf1d5ec1e7163900d07b83ad20e0c5d902d87  build/dmod_tile/final/dmod_tile.spef
5ef59e276a184366f19966871e95505e29dba42a7356a04d4d30bcfe7bd6069e  build/dmod_top/final/dmod_top.def
c1cf9969f59385cff9968c1b019fe3dc8fab28f7440b538aac1b81b476ac61e4  build/dmod_top/final/dmod_top.v
604749e0cc26ea7d50c6c3ccaba5d8a892fdaf70034270e04c12638254112995  build/dmod_top/final/dmod_top.spef
