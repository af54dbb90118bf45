# generated: a copy of build/mcv/reports/power_sources.toml, which flow/bump_sources.tcl writes at the pdn stage; make signoff compares the two
[power]
sources.VDD = [["M9", 29.688, 19.000], ["M9", 29.688, 25.000], ["M9", 29.688, 31.000], ["M9", 23.438, 19.000], ["M9", 23.438, 25.000], ["M9", 23.438, 31.000], ["M9", 17.188, 19.000], ["M9", 17.188, 25.000], ["M9", 17.188, 31.000], ["M9", 29.688, 119.000], ["M9", 23.438, 119.000], ["M9", 17.188, 119.000], ["M9", 79.688, 69.000], ["M9", 79.688, 75.000], ["M9", 79.688, 81.000], ["M9", 73.438, 69.000], ["M9", 73.438, 75.000], ["M9", 73.438, 81.000], ["M9", 67.188, 69.000], ["M9", 67.188, 75.000], ["M9", 67.188, 81.000], ["M9", 129.688, 19.000], ["M9", 129.688, 25.000], ["M9", 129.688, 31.000], ["M9", 123.438, 19.000], ["M9", 123.438, 25.000], ["M9", 123.438, 31.000], ["M9", 117.188, 19.000], ["M9", 117.188, 25.000], ["M9", 117.188, 31.000], ["M9", 129.688, 119.000], ["M9", 123.438, 119.000], ["M9", 117.188, 119.000], ["M9", 179.688, 69.000], ["M9", 179.688, 75.000], ["M9", 179.688, 81.000], ["M9", 173.438, 69.000], ["M9", 173.438, 75.000], ["M9", 173.438, 81.000], ["M9", 167.188, 69.000], ["M9", 167.188, 75.000], ["M9", 167.188, 81.000]]
sources.VSS = [["M9", 32.813, 69.000], ["M9", 32.813, 75.000], ["M9", 32.813, 81.000], ["M9", 26.563, 69.000], ["M9", 26.563, 75.000], ["M9", 26.563, 81.000], ["M9", 20.313, 69.000], ["M9", 20.313, 75.000], ["M9", 20.313, 81.000], ["M9", 82.813, 19.000], ["M9", 82.813, 25.000], ["M9", 82.813, 31.000], ["M9", 76.563, 19.000], ["M9", 76.563, 25.000], ["M9", 76.563, 31.000], ["M9", 70.313, 19.000], ["M9", 70.313, 25.000], ["M9", 70.313, 31.000], ["M9", 82.813, 119.000], ["M9", 76.563, 119.000], ["M9", 70.313, 119.000], ["M9", 132.813, 69.000], ["M9", 132.813, 75.000], ["M9", 132.813, 81.000], ["M9", 126.563, 69.000], ["M9", 126.563, 75.000], ["M9", 126.563, 81.000], ["M9", 120.313, 69.000], ["M9", 120.313, 75.000], ["M9", 120.313, 81.000], ["M9", 182.813, 19.000], ["M9", 182.813, 25.000], ["M9", 182.813, 31.000], ["M9", 176.563, 19.000], ["M9", 176.563, 25.000], ["M9", 176.563, 31.000], ["M9", 170.313, 19.000], ["M9", 170.313, 25.000], ["M9", 170.313, 31.000], ["M9", 182.813, 119.000], ["M9", 176.563, 119.000], ["M9", 170.313, 119.000]]
