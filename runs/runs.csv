run,stage,lanes,synthesized_cells,placed_cells,cell_area_um2,core_um,utilization_pct,wns_clk_ps,wns_all_ps,tns_ps,hold_ps,overflow,drc,insertion_ps,skew_ps,commit,record
synth-1,synth,6,152078,,22366.4,,,,,,,,,,,d3db058+,runs/synth-1.rst
synth-lanes3,synth,3,82527,,,,,,,,,,,,,d3db058+,runs/synth-1.rst
place-1,place,6,152078,172169,25800.0,253.260 x 180.900,66.00,-295.2,-421.9,-409350.7,5.3,0.0997,,,,d3db058+,runs/place-1.rst
place-2,place,6,,,,,66.00,-10.9,-421.4,-436.9,3.0,,,,,d3db058+,runs/place-2.rst
place-3,place,6,155343,175203,25607.3,254.664 x 181.710,66.00,4.4,-421.5,-421.5,4.4,0.0987,,,,d3db058+,runs/place-2.rst
place-4,place,6,130119,149182,21986.7,239.652 x 171.180,65.99,4.3,-421.5,-421.5,4.3,0.0993,,,,d3db058+,runs/place-2.rst
cts-1a,cts,6,130119,,,239.652 x 171.180,,2.1,-566.4,-566.4,10.0,,,315.8,58.8,1bfb44d+,runs/cts-1.rst
cts-1b,cts,6,130119,,,239.652 x 171.180,,,-566.4,,10.1,,,316.1,23.6,1bfb44d+,runs/cts-1.rst
cts-1c,cts,6,130119,,,239.652 x 171.180,,,-566.4,-142833.2,-463.3,,,,,1bfb44d+,runs/cts-1.rst
cts-1d,cts,6,130119,,,239.652 x 171.180,,4.2,-602.1,-602.1,-70.7,,,,,1bfb44d+,runs/cts-1.rst
route-1a,route,6,121796,,,233.766 x 166.860,66.00,4.7,4.7,0.0,10.0,585228,,337.4,26.5,1e1b56c+,runs/route-1.rst
route-2,final,6,121796,139322,,233.766 x 166.860,74,12.1,12.1,0.0,8.5,7,0,321.2,25.2,1e1b56c+,runs/route-2.rst
route-3,final,6,119285,138779,17693.1,232.848 x 166.320,66.01,0.5,0.5,0.0,6.0,13,0,325.7,28.5,1104bc5,runs/route-3.rst
route-4,final,6,119285,138862,,232.848 x 166.320,66.01,6.2,6.2,0.0,2.1,17,0,321.9,32.6,a12d9a1,runs/route-4.rst
route-4e,final,6,119285,138862,,232.848 x 166.320,66.01,6.2,6.2,0.0,2.1,17,0,321.9,32.6,1ab338d,runs/route-5.rst
route-5,final,6,119285,139056,20625.2,232.848 x 166.320,66.01,10.8,10.8,0.0,9.6,16,0,314.4,28.6,2137237,runs/route-5.rst
route-6,final,6,119285,138557,20548.9,232.848 x 166.320,66.01,8.2,8.2,0.0,8.5,7,0,341.3,24.9,6e12952,runs/route-6.rst
route-6b,final,6,119285,,,232.848 x 166.320,66.01,6.0,6.0,0.0,2.3,18,0,331.1,33.8,ec93765,runs/route-6.rst
synth-2,synth,6,140679,,28765.0,,,,,,,,,,,e011f37,runs/synth-2.rst
route-7-trial,final,6,140679,169636,,248.346 x 177.120,66.00,6.1,6.1,0.0,6.3,570,0,381.5,52.1,6d99392,runs/route-7.rst
route-7-rc,final,6,140679,169281,,248.346 x 177.120,66.00,-0.8,-0.8,-0.8,5.0,696,0,,,ae6cf25,runs/route-7.rst
route-7-rc2,route,6,140679,,,248.346 x 177.120,66.00,-7.2,-7.2,,,322,0,,,9ed7a56,runs/route-7.rst
route-7-v3,route,6,140679,,,248.346 x 177.120,66.00,-9.7,-9.7,,,236,0,,,f4fb75f,runs/route-7.rst
release-1.0,final,6,140679,169991,25781.5,248.346 x 177.120,66.00,2.6,2.6,0.0,4.5,299,0,378.9,35.3,79d34d8,runs/release-1.0.rst
route-8-bands,place,6,140679,,,248.346 x 177.120,66.00,-38.6,-38.6,-6250.9,2.2,397,,,,9c47014+,runs/route-8.rst
route-8-reserve,final,6,140679,,,248.346 x 177.120,66.00,-0.6,-0.6,-0.7,8.8,4,0,,,9c47014+,runs/route-8.rst
release-1.1,final,6,140679,170213,25730.1,248.346 x 177.120,66.00,4.4,4.4,0.0,9.4,4,0,380.4,37.4,05878fb,runs/release-1.1.rst
route-9-medium,route,6,138744,,,,66.00,-26.5,-26.5,,,,,,,f9c0189,runs/route-9.rst
route-9-high,eco,6,137415,,,,66.00,-7.6,-7.6,-22.5,9.5,3,0,,,f9c0189+,runs/route-9.rst
route-9-tries,route,6,139493,,,,66.00,-9.4,-9.4,,,,,,,f9c0189+,runs/route-9.rst
route-9-reroute,route,6,138590,,,248.400 x 177.660,66.00,,,,,10,,,,03a3c06+,runs/route-9.rst
release-1.2,final,6,138590,169397,25946.8,248.400 x 177.660,66.00,5.2,5.2,0.0,9.4,12,0,379.0,43.2,b7eaefa,runs/release-1.2.rst
route-10-bands,route,6,138590,,,248.400 x 177.660,66.00,-37.5,-37.5,-8724.9,,3,,,,4f842ac+,runs/route-10.rst
route-10-tree,route,6,138590,,,248.400 x 177.660,66.00,,,,,13,,,,4f842ac+,runs/route-10.rst
route-10-margin,route,6,138590,,,248.400 x 177.660,66.00,7.9,7.9,0.0,10.5,8,,,,291e38f+,runs/route-10.rst
release-1.3,final,6,138590,168616,,248.400 x 177.660,66.00,4.6,4.6,0.0,9.0,5,0,378.9,41.6,291e38f,runs/release-1.3.rst
route-11-leaf,route,6,138590,,,248.400 x 177.660,66.00,,,,,38,,,,3653d41+,runs/route-11.rst
route-11-weight1,route,6,138590,164720,,248.400 x 177.660,66.00,5.9,5.9,0.0,6.4,12,0,385.5,43.1,c941883+,runs/route-11.rst
route-11-weight8,route,6,138590,165139,,248.400 x 177.660,66.00,4.5,4.5,0.0,8.8,12,0,382.3,42.1,c941883+,runs/route-11.rst
route-11-pad,route,6,138590,,,248.400 x 177.660,66.00,-32.9,-32.9,-597.6,10.0,9,,,,0b1fc7c+,runs/route-11.rst
synth-3,synth,6,143883,,29434.7,,,,,,,,,,,b7b30f4,runs/rtl-freeze.rst
release-1.4,final,6,143883,179115,,250.992 x 179.280,66.00,3.2,3.2,0.0,8.8,8,0,388.0,60.9,acf3222,runs/release-1.4.rst
synth-4,synth,6,153973,,30583.6,,,,,,,,,,,6265bd2,runs/synth-4.rst
release-1.5,final,6,153973,187761,,255.690 x 182.790,66.01,4.4,4.4,0.0,9.5,8,0,385.4,47.5,5185889,runs/release-1.5.rst
synth-5,synth,6,151788,,30420.5,,,,,,,,,,,2ec5f2d,runs/rtl-freeze.rst
release-1.6,final,6,151788,185641,,255.096 x 182.250,66.00,3.7,3.7,0.0,9.3,8,0,380.5,43.8,5620b58,runs/release-1.6.rst
mend-1,route,6,149946,,30161.7,254.070 x 181.440,66.01,-6.0,-6.0,-6.0,9.5,57,0,383.1,50.8,f0df0cf,runs/release-1.7.rst
synth-6,synth,6,152343,,30538.8,,,,,,,,,,,c76cab0,runs/rtl-freeze.rst
release-1.7,final,6,152343,184473,,255.744 x 182.520,65.99,1.1,1.1,0.0,8.9,6,0,380.7,70.7,5bae4e3,runs/release-1.7.rst
