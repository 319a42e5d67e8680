# Routed layout of release 1.2 (commit 2a8b01e), the start of the release 1.4 change at 180 MHz, rebuilt by make
c72d9b6789d0adf21112a4b60293f1b1159f739d0389497da1157c0c6626fa2c  final.def
c6ef79098dda68212334034c4dc14c310725274a384e8fb51122d621c3e99551  final.odb
