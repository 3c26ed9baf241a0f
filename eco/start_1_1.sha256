# Final layout of release 1.1, as built by the release run at 0c7259b from an
# empty build folder. The GDS writer stamps the date into the library and cell
# headers, so the start is compared on the GDS with those dates zeroed.
de118b5423a46b1164075ba98ece668af9210041447826cc878710d0b385ecc0 def build/flow/6_final.def
c08450f152f34deb3af25a52dd2e72f64cb6f42ac57a5a9827b2a6c600a0e6fc gds build/flow/6_final.gds
a9bf8676093479ea5c5f2d24806fa765b84bd7739cf631fdf49a0214e986b63b gds-content build/flow/6_final.gds
