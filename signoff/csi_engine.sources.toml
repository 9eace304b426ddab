# ----------------------------------------------------------------------------
# csi_engine.sources.toml
# Power feed points of the 284.04 x 142.02 um outline
# ----------------------------------------------------------------------------

# Feed points of the modelled bump pads on the M9 straps, as the power grid
# stage writes them to build/flow/reports/power_sources.toml.
[power]
sources.VDD = [
    ["M9", 14.880, 14.000],
    ["M9", 14.880, 18.000],
    ["M9", 14.880, 22.000],
    ["M9", 14.880, 26.000],
    ["M9", 25.680, 14.000],
    ["M9", 25.680, 18.000],
    ["M9", 25.680, 22.000],
    ["M9", 25.680, 26.000],
    ["M9", 58.080, 14.000],
    ["M9", 58.080, 18.000],
    ["M9", 58.080, 22.000],
    ["M9", 58.080, 26.000],
    ["M9", 101.280, 14.000],
    ["M9", 101.280, 18.000],
    ["M9", 101.280, 22.000],
    ["M9", 101.280, 26.000],
    ["M9", 133.680, 14.000],
    ["M9", 133.680, 18.000],
    ["M9", 133.680, 22.000],
    ["M9", 133.680, 26.000],
    ["M9", 144.480, 14.000],
    ["M9", 144.480, 18.000],
    ["M9", 144.480, 22.000],
    ["M9", 144.480, 26.000],
    ["M9", 176.880, 14.000],
    ["M9", 176.880, 18.000],
    ["M9", 176.880, 22.000],
    ["M9", 176.880, 26.000],
    ["M9", 187.680, 14.000],
    ["M9", 187.680, 18.000],
    ["M9", 187.680, 22.000],
    ["M9", 187.680, 26.000],
    ["M9", 220.080, 14.000],
    ["M9", 220.080, 18.000],
    ["M9", 220.080, 22.000],
    ["M9", 220.080, 26.000],
    ["M9", 252.480, 14.000],
    ["M9", 252.480, 18.000],
    ["M9", 252.480, 22.000],
    ["M9", 252.480, 26.000],
    ["M9", 263.280, 14.000],
    ["M9", 263.280, 18.000],
    ["M9", 263.280, 22.000],
    ["M9", 263.280, 26.000],
    ["M9", 14.880, 54.000],
    ["M9", 14.880, 58.000],
    ["M9", 14.880, 62.000],
    ["M9", 14.880, 66.000],
    ["M9", 25.680, 54.000],
    ["M9", 25.680, 58.000],
    ["M9", 25.680, 62.000],
    ["M9", 25.680, 66.000],
    ["M9", 58.080, 54.000],
    ["M9", 58.080, 58.000],
    ["M9", 58.080, 62.000],
    ["M9", 58.080, 66.000],
    ["M9", 101.280, 54.000],
    ["M9", 101.280, 58.000],
    ["M9", 101.280, 62.000],
    ["M9", 101.280, 66.000],
    ["M9", 133.680, 54.000],
    ["M9", 133.680, 58.000],
    ["M9", 133.680, 62.000],
    ["M9", 133.680, 66.000],
    ["M9", 144.480, 54.000],
    ["M9", 144.480, 58.000],
    ["M9", 144.480, 62.000],
    ["M9", 144.480, 66.000],
    ["M9", 176.880, 54.000],
    ["M9", 176.880, 58.000],
    ["M9", 176.880, 62.000],
    ["M9", 176.880, 66.000],
    ["M9", 187.680, 54.000],
    ["M9", 187.680, 58.000],
    ["M9", 187.680, 62.000],
    ["M9", 187.680, 66.000],
    ["M9", 220.080, 54.000],
    ["M9", 220.080, 58.000],
    ["M9", 220.080, 62.000],
    ["M9", 220.080, 66.000],
    ["M9", 252.480, 54.000],
    ["M9", 252.480, 58.000],
    ["M9", 252.480, 62.000],
    ["M9", 252.480, 66.000],
    ["M9", 263.280, 54.000],
    ["M9", 263.280, 58.000],
    ["M9", 263.280, 62.000],
    ["M9", 263.280, 66.000],
    ["M9", 14.880, 94.000],
    ["M9", 14.880, 98.000],
    ["M9", 14.880, 102.000],
    ["M9", 14.880, 106.000],
    ["M9", 25.680, 94.000],
    ["M9", 25.680, 98.000],
    ["M9", 25.680, 102.000],
    ["M9", 25.680, 106.000],
    ["M9", 58.080, 94.000],
    ["M9", 58.080, 98.000],
    ["M9", 58.080, 102.000],
    ["M9", 58.080, 106.000],
    ["M9", 101.280, 94.000],
    ["M9", 101.280, 98.000],
    ["M9", 101.280, 102.000],
    ["M9", 101.280, 106.000],
    ["M9", 133.680, 94.000],
    ["M9", 133.680, 98.000],
    ["M9", 133.680, 102.000],
    ["M9", 133.680, 106.000],
    ["M9", 144.480, 94.000],
    ["M9", 144.480, 98.000],
    ["M9", 144.480, 102.000],
    ["M9", 144.480, 106.000],
    ["M9", 176.880, 94.000],
    ["M9", 176.880, 98.000],
    ["M9", 176.880, 102.000],
    ["M9", 176.880, 106.000],
    ["M9", 187.680, 94.000],
    ["M9", 187.680, 98.000],
    ["M9", 187.680, 102.000],
    ["M9", 187.680, 106.000],
    ["M9", 220.080, 94.000],
    ["M9", 220.080, 98.000],
    ["M9", 220.080, 102.000],
    ["M9", 220.080, 106.000],
    ["M9", 252.480, 94.000],
    ["M9", 252.480, 98.000],
    ["M9", 252.480, 102.000],
    ["M9", 252.480, 106.000],
    ["M9", 263.280, 94.000],
    ["M9", 263.280, 98.000],
    ["M9", 263.280, 102.000],
    ["M9", 263.280, 106.000],
]
sources.VSS = [
    ["M9", 41.880, 34.000],
    ["M9", 41.880, 38.000],
    ["M9", 41.880, 42.000],
    ["M9", 41.880, 46.000],
    ["M9", 74.280, 34.000],
    ["M9", 74.280, 38.000],
    ["M9", 74.280, 42.000],
    ["M9", 74.280, 46.000],
    ["M9", 85.080, 34.000],
    ["M9", 85.080, 38.000],
    ["M9", 85.080, 42.000],
    ["M9", 85.080, 46.000],
    ["M9", 117.480, 34.000],
    ["M9", 117.480, 38.000],
    ["M9", 117.480, 42.000],
    ["M9", 117.480, 46.000],
    ["M9", 160.680, 34.000],
    ["M9", 160.680, 38.000],
    ["M9", 160.680, 42.000],
    ["M9", 160.680, 46.000],
    ["M9", 193.080, 34.000],
    ["M9", 193.080, 38.000],
    ["M9", 193.080, 42.000],
    ["M9", 193.080, 46.000],
    ["M9", 203.880, 34.000],
    ["M9", 203.880, 38.000],
    ["M9", 203.880, 42.000],
    ["M9", 203.880, 46.000],
    ["M9", 236.280, 34.000],
    ["M9", 236.280, 38.000],
    ["M9", 236.280, 42.000],
    ["M9", 236.280, 46.000],
    ["M9", 247.080, 34.000],
    ["M9", 247.080, 38.000],
    ["M9", 247.080, 42.000],
    ["M9", 247.080, 46.000],
    ["M9", 41.880, 74.000],
    ["M9", 41.880, 78.000],
    ["M9", 41.880, 82.000],
    ["M9", 41.880, 86.000],
    ["M9", 74.280, 74.000],
    ["M9", 74.280, 78.000],
    ["M9", 74.280, 82.000],
    ["M9", 74.280, 86.000],
    ["M9", 85.080, 74.000],
    ["M9", 85.080, 78.000],
    ["M9", 85.080, 82.000],
    ["M9", 85.080, 86.000],
    ["M9", 117.480, 74.000],
    ["M9", 117.480, 78.000],
    ["M9", 117.480, 82.000],
    ["M9", 117.480, 86.000],
    ["M9", 160.680, 74.000],
    ["M9", 160.680, 78.000],
    ["M9", 160.680, 82.000],
    ["M9", 160.680, 86.000],
    ["M9", 193.080, 74.000],
    ["M9", 193.080, 78.000],
    ["M9", 193.080, 82.000],
    ["M9", 193.080, 86.000],
    ["M9", 203.880, 74.000],
    ["M9", 203.880, 78.000],
    ["M9", 203.880, 82.000],
    ["M9", 203.880, 86.000],
    ["M9", 236.280, 74.000],
    ["M9", 236.280, 78.000],
    ["M9", 236.280, 82.000],
    ["M9", 236.280, 86.000],
    ["M9", 247.080, 74.000],
    ["M9", 247.080, 78.000],
    ["M9", 247.080, 82.000],
    ["M9", 247.080, 86.000],
    ["M9", 41.880, 114.000],
    ["M9", 41.880, 118.000],
    ["M9", 41.880, 122.000],
    ["M9", 41.880, 126.000],
    ["M9", 74.280, 114.000],
    ["M9", 74.280, 118.000],
    ["M9", 74.280, 122.000],
    ["M9", 74.280, 126.000],
    ["M9", 85.080, 114.000],
    ["M9", 85.080, 118.000],
    ["M9", 85.080, 122.000],
    ["M9", 85.080, 126.000],
    ["M9", 117.480, 114.000],
    ["M9", 117.480, 118.000],
    ["M9", 117.480, 122.000],
    ["M9", 117.480, 126.000],
    ["M9", 160.680, 114.000],
    ["M9", 160.680, 118.000],
    ["M9", 160.680, 122.000],
    ["M9", 160.680, 126.000],
    ["M9", 193.080, 114.000],
    ["M9", 193.080, 118.000],
    ["M9", 193.080, 122.000],
    ["M9", 193.080, 126.000],
    ["M9", 203.880, 114.000],
    ["M9", 203.880, 118.000],
    ["M9", 203.880, 122.000],
    ["M9", 203.880, 126.000],
    ["M9", 236.280, 114.000],
    ["M9", 236.280, 118.000],
    ["M9", 236.280, 122.000],
    ["M9", 236.280, 126.000],
    ["M9", 247.080, 114.000],
    ["M9", 247.080, 118.000],
    ["M9", 247.080, 122.000],
    ["M9", 247.080, 126.000],
]
