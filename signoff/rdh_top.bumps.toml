# written by scripts/bump_sources.py from the M9 straps of build/rdh_top/6_final.def; rerun it when the grid or the outline changes
[power]
sources.VDD = [["M9", 23.030, 25.000], ["M9", 23.030, 75.000], ["M9", 23.030, 125.000], ["M9", 23.030, 175.000], ["M9", 23.030, 225.000], ["M9", 23.030, 275.000], ["M9", 23.030, 325.000], ["M9", 73.030, 25.000], ["M9", 73.030, 75.000], ["M9", 73.030, 125.000], ["M9", 73.030, 175.000], ["M9", 73.030, 225.000], ["M9", 73.030, 275.000], ["M9", 73.030, 325.000], ["M9", 123.030, 25.000], ["M9", 123.030, 75.000], ["M9", 123.030, 125.000], ["M9", 123.030, 175.000], ["M9", 123.030, 225.000], ["M9", 123.030, 275.000], ["M9", 123.030, 325.000], ["M9", 173.030, 25.000], ["M9", 173.030, 75.000], ["M9", 173.030, 125.000], ["M9", 173.030, 175.000], ["M9", 173.030, 225.000], ["M9", 173.030, 275.000], ["M9", 173.030, 325.000], ["M9", 223.030, 25.000], ["M9", 223.030, 75.000], ["M9", 223.030, 125.000], ["M9", 223.030, 175.000], ["M9", 223.030, 225.000], ["M9", 223.030, 275.000], ["M9", 223.030, 325.000], ["M9", 273.030, 25.000], ["M9", 273.030, 75.000], ["M9", 273.030, 125.000], ["M9", 273.030, 175.000], ["M9", 273.030, 225.000], ["M9", 273.030, 275.000], ["M9", 273.030, 325.000], ["M9", 323.030, 25.000], ["M9", 323.030, 75.000], ["M9", 323.030, 125.000], ["M9", 323.030, 175.000], ["M9", 323.030, 225.000], ["M9", 323.030, 275.000], ["M9", 323.030, 325.000], ["M9", 373.030, 25.000], ["M9", 373.030, 75.000], ["M9", 373.030, 125.000], ["M9", 373.030, 175.000], ["M9", 373.030, 225.000], ["M9", 373.030, 275.000], ["M9", 373.030, 325.000], ["M9", 423.030, 25.000], ["M9", 423.030, 75.000], ["M9", 423.030, 125.000], ["M9", 423.030, 175.000], ["M9", 423.030, 225.000], ["M9", 423.030, 275.000], ["M9", 423.030, 325.000], ["M9", 473.030, 25.000], ["M9", 473.030, 75.000], ["M9", 473.030, 125.000], ["M9", 473.030, 175.000], ["M9", 473.030, 225.000], ["M9", 473.030, 275.000], ["M9", 473.030, 325.000], ["M9", 523.030, 25.000], ["M9", 523.030, 75.000], ["M9", 523.030, 125.000], ["M9", 523.030, 175.000], ["M9", 523.030, 225.000], ["M9", 523.030, 275.000], ["M9", 523.030, 325.000], ["M9", 573.030, 25.000], ["M9", 573.030, 75.000], ["M9", 573.030, 125.000], ["M9", 573.030, 175.000], ["M9", 573.030, 225.000], ["M9", 573.030, 275.000], ["M9", 573.030, 325.000]]
sources.VSS = [["M9", 44.830, 50.000], ["M9", 44.830, 100.000], ["M9", 44.830, 150.000], ["M9", 44.830, 200.000], ["M9", 44.830, 250.000], ["M9", 44.830, 300.000], ["M9", 57.330, 50.000], ["M9", 57.330, 100.000], ["M9", 57.330, 150.000], ["M9", 57.330, 200.000], ["M9", 57.330, 250.000], ["M9", 57.330, 300.000], ["M9", 94.830, 50.000], ["M9", 94.830, 100.000], ["M9", 94.830, 150.000], ["M9", 94.830, 200.000], ["M9", 94.830, 250.000], ["M9", 94.830, 300.000], ["M9", 107.330, 50.000], ["M9", 107.330, 100.000], ["M9", 107.330, 150.000], ["M9", 107.330, 200.000], ["M9", 107.330, 250.000], ["M9", 107.330, 300.000], ["M9", 144.830, 50.000], ["M9", 144.830, 100.000], ["M9", 144.830, 150.000], ["M9", 144.830, 200.000], ["M9", 144.830, 250.000], ["M9", 144.830, 300.000], ["M9", 157.330, 50.000], ["M9", 157.330, 100.000], ["M9", 157.330, 150.000], ["M9", 157.330, 200.000], ["M9", 157.330, 250.000], ["M9", 157.330, 300.000], ["M9", 194.830, 50.000], ["M9", 194.830, 100.000], ["M9", 194.830, 150.000], ["M9", 194.830, 200.000], ["M9", 194.830, 250.000], ["M9", 194.830, 300.000], ["M9", 207.330, 50.000], ["M9", 207.330, 100.000], ["M9", 207.330, 150.000], ["M9", 207.330, 200.000], ["M9", 207.330, 250.000], ["M9", 207.330, 300.000], ["M9", 244.830, 50.000], ["M9", 244.830, 100.000], ["M9", 244.830, 150.000], ["M9", 244.830, 200.000], ["M9", 244.830, 250.000], ["M9", 244.830, 300.000], ["M9", 257.330, 50.000], ["M9", 257.330, 100.000], ["M9", 257.330, 150.000], ["M9", 257.330, 200.000], ["M9", 257.330, 250.000], ["M9", 257.330, 300.000], ["M9", 294.830, 50.000], ["M9", 294.830, 100.000], ["M9", 294.830, 150.000], ["M9", 294.830, 200.000], ["M9", 294.830, 250.000], ["M9", 294.830, 300.000], ["M9", 307.330, 50.000], ["M9", 307.330, 100.000], ["M9", 307.330, 150.000], ["M9", 307.330, 200.000], ["M9", 307.330, 250.000], ["M9", 307.330, 300.000], ["M9", 344.830, 50.000], ["M9", 344.830, 100.000], ["M9", 344.830, 150.000], ["M9", 344.830, 200.000], ["M9", 344.830, 250.000], ["M9", 344.830, 300.000], ["M9", 357.330, 50.000], ["M9", 357.330, 100.000], ["M9", 357.330, 150.000], ["M9", 357.330, 200.000], ["M9", 357.330, 250.000], ["M9", 357.330, 300.000], ["M9", 394.830, 50.000], ["M9", 394.830, 100.000], ["M9", 394.830, 150.000], ["M9", 394.830, 200.000], ["M9", 394.830, 250.000], ["M9", 394.830, 300.000], ["M9", 407.330, 50.000], ["M9", 407.330, 100.000], ["M9", 407.330, 150.000], ["M9", 407.330, 200.000], ["M9", 407.330, 250.000], ["M9", 407.330, 300.000], ["M9", 444.830, 50.000], ["M9", 444.830, 100.000], ["M9", 444.830, 150.000], ["M9", 444.830, 200.000], ["M9", 444.830, 250.000], ["M9", 444.830, 300.000], ["M9", 457.330, 50.000], ["M9", 457.330, 100.000], ["M9", 457.330, 150.000], ["M9", 457.330, 200.000], ["M9", 457.330, 250.000], ["M9", 457.330, 300.000], ["M9", 494.830, 50.000], ["M9", 494.830, 100.000], ["M9", 494.830, 150.000], ["M9", 494.830, 200.000], ["M9", 494.830, 250.000], ["M9", 494.830, 300.000], ["M9", 507.330, 50.000], ["M9", 507.330, 100.000], ["M9", 507.330, 150.000], ["M9", 507.330, 200.000], ["M9", 507.330, 250.000], ["M9", 507.330, 300.000], ["M9", 544.830, 50.000], ["M9", 544.830, 100.000], ["M9", 544.830, 150.000], ["M9", 544.830, 200.000], ["M9", 544.830, 250.000], ["M9", 544.830, 300.000], ["M9", 557.330, 50.000], ["M9", 557.330, 100.000], ["M9", 557.330, 150.000], ["M9", 557.330, 200.000], ["M9", 557.330, 250.000], ["M9", 557.330, 300.000], ["M9", 594.830, 50.000], ["M9", 594.830, 100.000], ["M9", 594.830, 150.000], ["M9", 594.830, 200.000], ["M9", 594.830, 250.000], ["M9", 594.830, 300.000]]
