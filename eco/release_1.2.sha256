176c29586d0b1d8fac612479e102c0465f048be2ba7eb61077c742d004a31d49  build/eco1/layout/8_eco.def
