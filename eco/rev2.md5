# rev2.md5: routed netlist and DEF of revision 2 (release 1.2, commit 3c58753)
# Checked by make frozen-check against the revision 2 top that make rebuilds
# from the frozen patch and ECO script.
8481bf883eca3e29d0ed0e1525225271  build/sd_top_rev2/6_final.v
5647a536d1e2a07e7c94ac1f6d7bde79  build/sd_top_rev2/6_final.def
