# Final layout and netlist of release 1.3. The release build of e7d9b74 and the recorded build of a90b73a have the same DEF, GDS content and netlist, and the raw GDS sum differs with the writing date, written by make chip-code-sums
# The GDS writer stamps the date into the library and cell headers, so the
# start is compared on the GDS with those dates zeroed.
d777a1dc65a29d64795baffa6335235539c1d59d00bb2533472bd395aa2c3d72 def build/flow/6_final.def
19c5f8975e885b382ca6c08ed15c16e6f592af630d97431a6e1b76b9b3ab946e gds build/flow/6_final.gds
128454f5d7c6babdb4321e64857d081cabbbaca0946982aaee7702882e48e386 gds-content build/flow/6_final.gds
47ec4e788d2e301b227e5d3163d7f2f204346c350bd2196a381d86de99ba8823 netlist build/flow/6_final.v
