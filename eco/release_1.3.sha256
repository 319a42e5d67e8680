# Routed layout of release 1.3 (commit 1ad7639), the start of the release 1.4 change at 200 MHz, rebuilt by make
c0cf08b9eb032579dec32eb7219e82bd5e09f1458659cabf30f2806b95947bb1  final.def
728f92e8884c6e22439e0b01e103be8eae6c7d08eecfcac9c6aa14b527967b0e  final.odb
