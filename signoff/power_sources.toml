# power_sources.toml    bump feed points, written by flow/bumps.tcl (make flow-bumps) from the power grid
[power.sources]
VDD = [
    ["M9", 17.160, 10.260],
    ["M9", 11.560, 10.260],
    ["M9", 5.960, 10.260],
    ["M9", 17.160, 42.660],
    ["M9", 11.560, 42.660],
    ["M9", 5.960, 42.660],
    ["M9", 17.160, 75.060],
    ["M9", 11.560, 75.060],
    ["M9", 5.960, 75.060],
    ["M9", 17.160, 107.460],
    ["M9", 11.560, 107.460],
    ["M9", 5.960, 107.460],
    ["M9", 56.360, 10.260],
    ["M9", 50.760, 10.260],
    ["M9", 45.160, 10.260],
    ["M9", 56.360, 42.660],
    ["M9", 50.760, 42.660],
    ["M9", 45.160, 42.660],
    ["M9", 56.360, 75.060],
    ["M9", 50.760, 75.060],
    ["M9", 45.160, 75.060],
    ["M9", 56.360, 107.460],
    ["M9", 50.760, 107.460],
    ["M9", 45.160, 107.460],
    ["M9", 89.960, 10.260],
    ["M9", 84.360, 10.260],
    ["M9", 78.760, 10.260],
    ["M9", 89.960, 42.660],
    ["M9", 84.360, 42.660],
    ["M9", 78.760, 42.660],
    ["M9", 89.960, 75.060],
    ["M9", 84.360, 75.060],
    ["M9", 78.760, 75.060],
    ["M9", 89.960, 107.460],
    ["M9", 84.360, 107.460],
    ["M9", 78.760, 107.460],
    ["M9", 129.160, 10.260],
    ["M9", 123.560, 10.260],
    ["M9", 117.960, 10.260],
    ["M9", 129.160, 42.660],
    ["M9", 123.560, 42.660],
    ["M9", 117.960, 42.660],
    ["M9", 129.160, 75.060],
    ["M9", 123.560, 75.060],
    ["M9", 117.960, 75.060],
    ["M9", 129.160, 107.460],
    ["M9", 123.560, 107.460],
    ["M9", 117.960, 107.460],
    ["M9", 162.760, 10.260],
    ["M9", 157.160, 10.260],
    ["M9", 151.560, 10.260],
    ["M9", 162.760, 42.660],
    ["M9", 157.160, 42.660],
    ["M9", 151.560, 42.660],
    ["M9", 162.760, 75.060],
    ["M9", 157.160, 75.060],
    ["M9", 151.560, 75.060],
    ["M9", 162.760, 107.460],
    ["M9", 157.160, 107.460],
    ["M9", 151.560, 107.460],
    ["M9", 201.960, 10.260],
    ["M9", 196.360, 10.260],
    ["M9", 190.760, 10.260],
    ["M9", 201.960, 42.660],
    ["M9", 196.360, 42.660],
    ["M9", 190.760, 42.660],
    ["M9", 201.960, 75.060],
    ["M9", 196.360, 75.060],
    ["M9", 190.760, 75.060],
    ["M9", 201.960, 107.460],
    ["M9", 196.360, 107.460],
    ["M9", 190.760, 107.460],
    ["M9", 241.160, 10.260],
    ["M9", 235.560, 10.260],
    ["M9", 229.960, 10.260],
    ["M9", 241.160, 42.660],
    ["M9", 235.560, 42.660],
    ["M9", 229.960, 42.660],
    ["M9", 241.160, 75.060],
    ["M9", 235.560, 75.060],
    ["M9", 229.960, 75.060],
    ["M9", 241.160, 107.460],
    ["M9", 235.560, 107.460],
    ["M9", 229.960, 107.460]
]
VSS = [
    ["M9", 36.760, 26.460],
    ["M9", 31.160, 26.460],
    ["M9", 25.560, 26.460],
    ["M9", 36.760, 58.860],
    ["M9", 31.160, 58.860],
    ["M9", 25.560, 58.860],
    ["M9", 36.760, 91.260],
    ["M9", 31.160, 91.260],
    ["M9", 25.560, 91.260],
    ["M9", 36.760, 123.660],
    ["M9", 31.160, 123.660],
    ["M9", 25.560, 123.660],
    ["M9", 70.360, 26.460],
    ["M9", 64.760, 26.460],
    ["M9", 59.160, 26.460],
    ["M9", 70.360, 58.860],
    ["M9", 64.760, 58.860],
    ["M9", 59.160, 58.860],
    ["M9", 70.360, 91.260],
    ["M9", 64.760, 91.260],
    ["M9", 59.160, 91.260],
    ["M9", 70.360, 123.660],
    ["M9", 64.760, 123.660],
    ["M9", 59.160, 123.660],
    ["M9", 109.560, 26.460],
    ["M9", 103.960, 26.460],
    ["M9", 98.360, 26.460],
    ["M9", 109.560, 58.860],
    ["M9", 103.960, 58.860],
    ["M9", 98.360, 58.860],
    ["M9", 109.560, 91.260],
    ["M9", 103.960, 91.260],
    ["M9", 98.360, 91.260],
    ["M9", 109.560, 123.660],
    ["M9", 103.960, 123.660],
    ["M9", 98.360, 123.660],
    ["M9", 148.760, 26.460],
    ["M9", 143.160, 26.460],
    ["M9", 137.560, 26.460],
    ["M9", 148.760, 58.860],
    ["M9", 143.160, 58.860],
    ["M9", 137.560, 58.860],
    ["M9", 148.760, 91.260],
    ["M9", 143.160, 91.260],
    ["M9", 137.560, 91.260],
    ["M9", 148.760, 123.660],
    ["M9", 143.160, 123.660],
    ["M9", 137.560, 123.660],
    ["M9", 182.360, 26.460],
    ["M9", 176.760, 26.460],
    ["M9", 171.160, 26.460],
    ["M9", 182.360, 58.860],
    ["M9", 176.760, 58.860],
    ["M9", 171.160, 58.860],
    ["M9", 182.360, 91.260],
    ["M9", 176.760, 91.260],
    ["M9", 171.160, 91.260],
    ["M9", 182.360, 123.660],
    ["M9", 176.760, 123.660],
    ["M9", 171.160, 123.660],
    ["M9", 221.560, 26.460],
    ["M9", 215.960, 26.460],
    ["M9", 210.360, 26.460],
    ["M9", 221.560, 58.860],
    ["M9", 215.960, 58.860],
    ["M9", 210.360, 58.860],
    ["M9", 221.560, 91.260],
    ["M9", 215.960, 91.260],
    ["M9", 210.360, 91.260],
    ["M9", 221.560, 123.660],
    ["M9", 215.960, 123.660],
    ["M9", 210.360, 123.660],
    ["M9", 255.160, 26.460],
    ["M9", 249.560, 26.460],
    ["M9", 243.960, 26.460],
    ["M9", 255.160, 58.860],
    ["M9", 249.560, 58.860],
    ["M9", 243.960, 58.860],
    ["M9", 255.160, 91.260],
    ["M9", 249.560, 91.260],
    ["M9", 243.960, 91.260],
    ["M9", 255.160, 123.660],
    ["M9", 249.560, 123.660],
    ["M9", 243.960, 123.660]
]
