# Final layout of release 1.3 at 39ceb36, written by make chip-code-sums
# The GDS writer stamps the date into the library and cell headers, so the
# start is compared on the GDS with those dates zeroed.
72914afd49b99587e47c39b6a202e93a0ee85f3743c2073e84a5164edd425108 def build/flow/6_final.def
3ef41f9b0ed216094e68c7c219231b967a50c03855ed8267b295a88cc081faed gds build/flow/6_final.gds
4e5fc81343e8f4b682c61ac7d67a613706837cdc954d898552d0879b24ed4b05 gds-content build/flow/6_final.gds
