# Layout scripts of the release at commit 2a8b01e, written by scripts/flow_release.sh manifest 2a8b01e
47b2729a894501fdb77a04cc4dd6170d9fb7cf381cbd1aaf5880c66bb1da334c  flow/abstract.tcl
38f25a56af026868904b4d8ba068b9e882502204dc97fe7c883db139ebecfaeb  flow/cts.tcl
078eecb2816e6ae40225e394df1019cbadb5bc18b35601b9fc82ba4af44081aa  flow/eco.tcl
7d662091a4c51dfabf96f3a5d06bcaf3806d7762df72c93769c53293b10c2fff  flow/finish.tcl
1ae5f420938dfd981e18e02ae2d7ef437e9a28f8c5849c702f5223ed42e72291  flow/floorplan.tcl
b5440ad7f1d95b7de58fffd8a6e636f88f4d7b441d85d068ffdb9abc12b07520  flow/global.tcl
60c5238922cb3341da2d47e057117ffcb83a18cedf54fff033019b3750a382a6  flow/lib.tcl
127db0d8059812debb00174c5b57b599fad8607d3e2f78a281f77c50daeb0e17  flow/modes.tcl
9b3f1eff9cb073ca8505e42ade9f51c7d255bebddca8e97a3cd78abe8b372d3f  flow/pdn.tcl
d7c864f180f17e1b78d09dae5964fb3223820c99791aae6c1401f51008a9fbc4  flow/place.tcl
9dd817142d94f57aa1b1d86ffe082caf1306ac0d76b09f2392320c184ab9cf85  flow/route.tcl
16f2c9ce5b2000da6d200f73a87023d02bd76b4c0063c73643e11c0e1a532c5e  flow/scan.tcl
15f87f5c8bdbcf291b4afaeb5de1f29ce62d461294683a61c068903c9e4fca0c  flow/setup.tcl
d837af4e233011efb69fab043e9402c384624b9135003c7b600e5c0bd8a376d3  flow/shift_view.tcl
76cea521bb8f1a99764f2be92fc9edb886965934a4fe73577c21bccf6614a832  flow/spares.tcl
4d8748ce1fd1614b28fc1a71c7d2523b6631e6590a3f069eb5a79af3c1651672  flow/trees.tcl
25e65e294709f79437dfa035dc54cb21b6d928b66d57d6bbb9b93eacf7e77b7c  flow/views.tcl
