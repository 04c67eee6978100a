# Bump feed points of the top for the static IR drop, one line a supply net:
# written by make power-sources from the grid stage's power_sources.toml
# (flow/outrigger/pdn.tcl, from the bump map in flow/outrigger/bumps.tcl)
[power]
sources.VDD = [["M9", 22.000, 15.000], ["M9", 14.000, 15.000], ["M9", 172.000, 65.000], ["M9", 164.000, 65.000], ["M9", 22.000, 115.000], ["M9", 14.000, 115.000], ["M9", 172.000, 115.000], ["M9", 164.000, 115.000], ["M9", 172.000, 165.000], ["M9", 164.000, 165.000], ["M9", 22.000, 215.000], ["M9", 14.000, 215.000], ["M9", 172.000, 265.000], ["M9", 164.000, 265.000], ["M9", 22.000, 315.000], ["M9", 14.000, 315.000], ["M9", 172.000, 365.000], ["M9", 164.000, 365.000], ["M9", 22.000, 415.000], ["M9", 14.000, 415.000], ["M9", 22.000, 465.000], ["M9", 14.000, 465.000], ["M9", 172.000, 465.000], ["M9", 164.000, 465.000]]
sources.VDD_DEC = [["M9", 122.000, 15.000], ["M9", 114.000, 15.000], ["M9", 72.000, 65.000], ["M9", 64.000, 65.000], ["M9", 72.000, 165.000], ["M9", 64.000, 165.000], ["M9", 122.000, 215.000], ["M9", 114.000, 215.000], ["M9", 72.000, 265.000], ["M9", 64.000, 265.000], ["M9", 122.000, 315.000], ["M9", 114.000, 315.000], ["M9", 72.000, 365.000], ["M9", 64.000, 365.000], ["M9", 122.000, 415.000], ["M9", 114.000, 415.000]]
sources.VSS = [["M9", 76.000, 15.000], ["M9", 68.000, 15.000], ["M9", 176.000, 15.000], ["M9", 168.000, 15.000], ["M9", 26.000, 65.000], ["M9", 18.000, 65.000], ["M9", 126.000, 65.000], ["M9", 118.000, 65.000], ["M9", 76.000, 115.000], ["M9", 68.000, 115.000], ["M9", 126.000, 115.000], ["M9", 118.000, 115.000], ["M9", 26.000, 165.000], ["M9", 18.000, 165.000], ["M9", 126.000, 165.000], ["M9", 118.000, 165.000], ["M9", 76.000, 215.000], ["M9", 68.000, 215.000], ["M9", 176.000, 215.000], ["M9", 168.000, 215.000], ["M9", 26.000, 265.000], ["M9", 18.000, 265.000], ["M9", 126.000, 265.000], ["M9", 118.000, 265.000], ["M9", 76.000, 315.000], ["M9", 68.000, 315.000], ["M9", 176.000, 315.000], ["M9", 168.000, 315.000], ["M9", 26.000, 365.000], ["M9", 18.000, 365.000], ["M9", 126.000, 365.000], ["M9", 118.000, 365.000], ["M9", 76.000, 415.000], ["M9", 68.000, 415.000], ["M9", 176.000, 415.000], ["M9", 168.000, 415.000], ["M9", 76.000, 465.000], ["M9", 68.000, 465.000], ["M9", 126.000, 465.000], ["M9", 118.000, 465.000]]
