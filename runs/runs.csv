run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-23-placed-first-rtl,place,0.023,0.000,-0.005,,,57762
2026-12-23-placed-first-rtl-repeat,place,0.0207,0.000,-0.0021,,,
2026-12-23-clock-gating,place,0.0165,0.000,-0.0060,,,53820
2026-12-23-area-rework,place,0.0408,0.000,-0.0048,,,44136
2026-12-23-first-route,route+eco,-0.0852,-1.543,-0.1902,1,14122,
2026-12-23-clean-route,route+eco+slew,0.0243,0.000,0.0078,2672,0,45814
2026-12-24-grid-clock,route+eco+slew,0.0246,0.000,0.0088,1724,0,45908
2026-12-24-closure,route+eco+slew,0.0090,0.000,0.0072,0,0,45836
2026-12-24-release,rebuild+signoff,0.0090,0.000,0.0072,0,0,45836
2026-12-25-release-1.0.1,rebuild+signoff,0.0090,0.000,0.0072,0,0,45836
2026-12-25-release-1.0.1-form,rebuild+signoff,0.0090,0.000,0.0072,0,0,45836
2026-12-26-rtl-mends,rebuild+signoff,0.0237,0.000,0.0087,0,0,
2026-12-26-restart-throughput,rebuild+signoff,0.0415,0.000,0.0070,0,0,
