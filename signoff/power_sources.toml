# power_sources.toml    bump feed points, written by flow/bumps.tcl (make flow-bumps) from the power grid
[power.sources]
VDD = [
    ["M9", 17.160, 10.361],
    ["M9", 11.560, 10.361],
    ["M9", 5.960, 10.361],
    ["M9", 17.160, 43.166],
    ["M9", 11.560, 43.166],
    ["M9", 5.960, 43.166],
    ["M9", 17.160, 75.971],
    ["M9", 11.560, 75.971],
    ["M9", 5.960, 75.971],
    ["M9", 17.160, 108.776],
    ["M9", 11.560, 108.776],
    ["M9", 5.960, 108.776],
    ["M9", 56.360, 10.361],
    ["M9", 50.760, 10.361],
    ["M9", 45.160, 10.361],
    ["M9", 56.360, 43.166],
    ["M9", 50.760, 43.166],
    ["M9", 45.160, 43.166],
    ["M9", 56.360, 75.971],
    ["M9", 50.760, 75.971],
    ["M9", 45.160, 75.971],
    ["M9", 56.360, 108.776],
    ["M9", 50.760, 108.776],
    ["M9", 45.160, 108.776],
    ["M9", 89.960, 10.361],
    ["M9", 84.360, 10.361],
    ["M9", 78.760, 10.361],
    ["M9", 89.960, 43.166],
    ["M9", 84.360, 43.166],
    ["M9", 78.760, 43.166],
    ["M9", 89.960, 75.971],
    ["M9", 84.360, 75.971],
    ["M9", 78.760, 75.971],
    ["M9", 89.960, 108.776],
    ["M9", 84.360, 108.776],
    ["M9", 78.760, 108.776],
    ["M9", 129.160, 10.361],
    ["M9", 123.560, 10.361],
    ["M9", 117.960, 10.361],
    ["M9", 129.160, 43.166],
    ["M9", 123.560, 43.166],
    ["M9", 117.960, 43.166],
    ["M9", 129.160, 75.971],
    ["M9", 123.560, 75.971],
    ["M9", 117.960, 75.971],
    ["M9", 129.160, 108.776],
    ["M9", 123.560, 108.776],
    ["M9", 117.960, 108.776],
    ["M9", 168.360, 10.361],
    ["M9", 162.760, 10.361],
    ["M9", 157.160, 10.361],
    ["M9", 168.360, 43.166],
    ["M9", 162.760, 43.166],
    ["M9", 157.160, 43.166],
    ["M9", 168.360, 75.971],
    ["M9", 162.760, 75.971],
    ["M9", 157.160, 75.971],
    ["M9", 168.360, 108.776],
    ["M9", 162.760, 108.776],
    ["M9", 157.160, 108.776],
    ["M9", 201.960, 10.361],
    ["M9", 196.360, 10.361],
    ["M9", 201.960, 43.166],
    ["M9", 196.360, 43.166],
    ["M9", 201.960, 75.971],
    ["M9", 196.360, 75.971],
    ["M9", 201.960, 108.776],
    ["M9", 196.360, 108.776],
    ["M9", 241.160, 10.361],
    ["M9", 235.560, 10.361],
    ["M9", 229.960, 10.361],
    ["M9", 241.160, 43.166],
    ["M9", 235.560, 43.166],
    ["M9", 229.960, 43.166],
    ["M9", 241.160, 75.971],
    ["M9", 235.560, 75.971],
    ["M9", 229.960, 75.971],
    ["M9", 241.160, 108.776],
    ["M9", 235.560, 108.776],
    ["M9", 229.960, 108.776]
]
VSS = [
    ["M9", 36.760, 26.764],
    ["M9", 31.160, 26.764],
    ["M9", 25.560, 26.764],
    ["M9", 36.760, 59.569],
    ["M9", 31.160, 59.569],
    ["M9", 25.560, 59.569],
    ["M9", 36.760, 92.374],
    ["M9", 31.160, 92.374],
    ["M9", 25.560, 92.374],
    ["M9", 36.760, 125.179],
    ["M9", 31.160, 125.179],
    ["M9", 25.560, 125.179],
    ["M9", 70.360, 26.764],
    ["M9", 64.760, 26.764],
    ["M9", 70.360, 59.569],
    ["M9", 64.760, 59.569],
    ["M9", 70.360, 92.374],
    ["M9", 64.760, 92.374],
    ["M9", 70.360, 125.179],
    ["M9", 64.760, 125.179],
    ["M9", 109.560, 26.764],
    ["M9", 103.960, 26.764],
    ["M9", 98.360, 26.764],
    ["M9", 109.560, 59.569],
    ["M9", 103.960, 59.569],
    ["M9", 98.360, 59.569],
    ["M9", 109.560, 92.374],
    ["M9", 103.960, 92.374],
    ["M9", 98.360, 92.374],
    ["M9", 109.560, 125.179],
    ["M9", 103.960, 125.179],
    ["M9", 98.360, 125.179],
    ["M9", 148.760, 26.764],
    ["M9", 143.160, 26.764],
    ["M9", 137.560, 26.764],
    ["M9", 148.760, 59.569],
    ["M9", 143.160, 59.569],
    ["M9", 137.560, 59.569],
    ["M9", 148.760, 92.374],
    ["M9", 143.160, 92.374],
    ["M9", 137.560, 92.374],
    ["M9", 148.760, 125.179],
    ["M9", 143.160, 125.179],
    ["M9", 137.560, 125.179],
    ["M9", 187.960, 26.764],
    ["M9", 182.360, 26.764],
    ["M9", 176.760, 26.764],
    ["M9", 187.960, 59.569],
    ["M9", 182.360, 59.569],
    ["M9", 176.760, 59.569],
    ["M9", 187.960, 92.374],
    ["M9", 182.360, 92.374],
    ["M9", 176.760, 92.374],
    ["M9", 187.960, 125.179],
    ["M9", 182.360, 125.179],
    ["M9", 176.760, 125.179],
    ["M9", 221.560, 26.764],
    ["M9", 215.960, 26.764],
    ["M9", 210.360, 26.764],
    ["M9", 221.560, 59.569],
    ["M9", 215.960, 59.569],
    ["M9", 210.360, 59.569],
    ["M9", 221.560, 92.374],
    ["M9", 215.960, 92.374],
    ["M9", 210.360, 92.374],
    ["M9", 221.560, 125.179],
    ["M9", 215.960, 125.179],
    ["M9", 210.360, 125.179],
    ["M9", 260.760, 26.764],
    ["M9", 255.160, 26.764],
    ["M9", 249.560, 26.764],
    ["M9", 260.760, 59.569],
    ["M9", 255.160, 59.569],
    ["M9", 249.560, 59.569],
    ["M9", 260.760, 92.374],
    ["M9", 255.160, 92.374],
    ["M9", 249.560, 92.374],
    ["M9", 260.760, 125.179],
    ["M9", 255.160, 125.179],
    ["M9", 249.560, 125.179]
]
