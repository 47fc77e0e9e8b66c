=======================================
Release 1.0: clean rebuild and manifest
=======================================

Release 1.0 is commit 0ccdf23 and its design. Before it was declared,
``make -k signoff`` and then ``make handoff`` ran on a clean clone of that
commit, in an empty build folder, and their results were compared with the
layouts, sign-off runs and hand-off of the working build from which the
README's figures come.

1. Clean rebuild
================

``make -k signoff`` on the clean clone took 60 minutes and ended with one failing
step. Its verdicts read:

.. code-block:: text

   SIGNOFF PASS csu_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults

Both runs compared their figures with ``runs/signoff.csv`` (the record
check), and the top's passed it, so the top reads 30 checks against the 29
of run csu_top_signoff_21, which wrote the record. The steps and their
results are listed below, against the working build.

=====================================  ==========================  ==========================
Step                                   Clean clone                 Working build
=====================================  ==========================  ==========================
Final DEF and netlist, both levels     Equal byte for byte         .
GDS, both levels                       Same geometry (layout       .
                                       compare); the files differ
                                       only in their time stamps
Sign-off figures                       All equal but the RTL       csu_tile_signoff_4 (83
                                       simulation's wall time      figures), csu_top_signoff_21
                                                                   (103)
Slice check                            732 registers, 0 faults     732, 0
Scan flush                             2 of 2 and 16 of 16 chains  2 and 16
Four-state reset                       RTL and tile netlist pass   pass
Floorplan and scan targets             35 checks, 0 failed         35, 0
Floorplan check after placement        FAIL, 55.1% utilisation     FAIL, 55.1%
                                       against 52% +- 2%
Flat timing, SS and FF                 Every line equal            588.5 ps, 88.0 ps at SS;
                                                                   390.6 ps, 70.0 ps at FF
=====================================  ==========================  ==========================

The one failing step is the floorplan check of the top after placement
(``signoff-top-checks``), which the pending list holds (run record "Closure
on the frozen RTL", section 9). Every figure in the README matches these
runs.

2. Hand-off on the clean clone
==============================

``make handoff`` on the clean clone took 7 minutes. All 12 hand-off timing
sessions passed (the folder alone agrees with the layout within 1 ps), the
agreement table is equal line for line to the working build's, and the
check refused the folder without the tile's slow view, as it must:

.. code-block:: text

   HANDOFF ERROR: missing view in the hand-off folder: build/handoff-work/fault/folder/csu_tile/csu_tile_SS.lib (tile)

Its manifest lists the same 50 files with the same sizes. 42 have the same
SHA-256 as the working build's. The eight others are the two GDS files,
whose geometry is the same and whose time stamps differ, and the six SPEF
files, which differ only in their ``*DATE`` line.

3. Manifest
===========

The manifest of the hand-off, as ``make handoff`` wrote it on the working
build at commit 0ccdf23 (the clean clone's hand-off is compared with it in
section 2):

.. code-block:: text

   # MANIFEST.txt : every file of the hand-off, its size and SHA-256
   # Written by make handoff-manifest at commit 0ccdf23ec475
   # bytes  sha256  path
   19771878  fcdccd58b6c0d1a69abad791a232241f247722736fc7e6c4ec4ac2d8fc907d46  csu_tile/csu_tile.gds
   41692  81c5142cd4c94c6b3dd04ac53183b93250fcc77db4520b650d7eb5353a737cb6  csu_tile/csu_tile.lef
   3291627  283b1f5ed444cae21c6d79f347a00830751b5bc220d09694aa569c5b77f46b93  csu_tile/csu_tile.v
   705185  868235ccd2b636f0d59b5d2ad0615ca3e3b9b32171e7df0545336ca4f20d68be  csu_tile/csu_tile_FF.lib
   21036555  39be3a0515b478b9c222dd5b9f30205700f22dd25fc536df0335c9b01e3bcd90  csu_tile/csu_tile_FF.spef
   718169  507e1338a59eba1021760ae7a3f7f1e1926b51057f81327a0c07d7f3891f40a6  csu_tile/csu_tile_SS.lib
   21036555  39be3a0515b478b9c222dd5b9f30205700f22dd25fc536df0335c9b01e3bcd90  csu_tile/csu_tile_SS.spef
   713095  1cc871b716a07bab9f80f333fa0737ca7291d4bb600dc6dc7f16619c3c0dffe1  csu_tile/csu_tile_TT.lib
   21036555  39be3a0515b478b9c222dd5b9f30205700f22dd25fc536df0335c9b01e3bcd90  csu_tile/csu_tile_TT.spef
   5768  d22892cd248f906911ecd7176d303ac73c6eef21a525a906348d4a3c59a87b48  csu_tile/csu_tile_func_FF.sdc
   5763  fd3dba1cdec1b3f9b91ebd22a2841e9a7ee2434a24786b798d9e00e7e149c497  csu_tile/csu_tile_func_SS.sdc
   5770  dcdd002cce97cb52dced9fb9e39e8e4b66a8257009f7eb13d94791f01d1c6acd  csu_tile/csu_tile_func_TT.sdc
   4584  57bdca258ee3986edbea987b0aed0bc26f7dd6872727a1fb8cc1c48416717d07  csu_tile/csu_tile_shift_FF.sdc
   4579  c3beac3e75d014fb240c6ad409c02e176e8190dedb88916c553489ffd5a93097  csu_tile/csu_tile_shift_SS.sdc
   4586  0453d87c8f6e051f7c5c5f850f46e6fc5584d1aa15753c8bc7a5b53f4ffe5e0b  csu_tile/csu_tile_shift_TT.sdc
   32844  e622cc054139e46f79b6325957e2324aab76f9ed695971932b77f64cdad96548  csu_tile/reports/csu_tile_func_FF.hold.rpt
   39696  15de6fc2c59372019f3f2ae08d020f7385486e300774ae046e732d5f2444976a  csu_tile/reports/csu_tile_func_FF.setup.rpt
   32604  d43b337db5412322c3e463a4d93e17b70f377819f9e2b12ad6fc88cae997bef6  csu_tile/reports/csu_tile_func_SS.hold.rpt
   40428  6b746cbb09783bd2ce8c60eb4b886f35b4087e2efb4e1b2e7147857d34b27098  csu_tile/reports/csu_tile_func_SS.setup.rpt
   32845  1e032d2bb5847d4e335a48a70fc390c7b0b0a06b16ad88761322d56b927359d2  csu_tile/reports/csu_tile_shift_FF.hold.rpt
   35427  c89c79e6dad1d750d5a4c447d3adb5f86dc157885be16eb3e4d9b3e8ba90fce4  csu_tile/reports/csu_tile_shift_FF.setup.rpt
   32605  6db74c9b3e661d3d82ec0d46314529bf1dab4258943dd701fd0a3e00c2da205c  csu_tile/reports/csu_tile_shift_SS.hold.rpt
   36041  d0c10ea857b41a2b4fcca5c020a1a15b85dccabdbeae2ffb3ff7d3ce1400623f  csu_tile/reports/csu_tile_shift_SS.setup.rpt
   37324  3e91cc3196bfa2fdb0ec68d5c23f1ecd338231e962aa4f2d0e5d21ac318c3467  csu_tile/slice_plan.csv
   23  aaa029b056eb9ea439ae34ef87d102e3da2f31a75c3ed8d6f07f912b5281b210  csu_top/SIGNOFF.txt
   129946056  8e8138d97808425b70117a591c6c3149f587b0fc79ba1144d0e6bfed7ab200f7  csu_top/csu_top.gds
   100083  ad5dfba813ac5b89edc71b80635d7886aae6e29cc6354eef5e4d905b05dd6147  csu_top/csu_top.lef
   25813852  6ba744333145250f733fce98405748ae81b5d564f89452ae231b934fac4cb69f  csu_top/csu_top.v
   1483854  fb8e16fde7fdf6c4f2e6a8f2cc769ecf5c7a2f531c9e656ab22ecb6991947364  csu_top/csu_top_FF.lib
   105704811  a4def75aafc1a663b99f139d2462d583723b9c5e03d5ad7d77662da0baf1926b  csu_top/csu_top_FF.spef
   1611934  a691df18480bc5b0114de3845237411b55efa9cf4ce176a9002c69c5786f0650  csu_top/csu_top_SS.lib
   105704811  a4def75aafc1a663b99f139d2462d583723b9c5e03d5ad7d77662da0baf1926b  csu_top/csu_top_SS.spef
   1469773  277558570eeca6a8994e85b1ac210a84b4001227949d76ce0ff61d573c0647cf  csu_top/csu_top_TT.lib
   105704811  a4def75aafc1a663b99f139d2462d583723b9c5e03d5ad7d77662da0baf1926b  csu_top/csu_top_TT.spef
   8835  78e76ed3b4195074b8320f89f08b7059511b29823fd8bcfd160cdeb0e8267490  csu_top/csu_top_func_FF.sdc
   8843  60a33b7510e0e9e11260408acedca7e10e2dd614c2fd6eb541dce0303d66dc43  csu_top/csu_top_func_SS.sdc
   8837  ae653ddc633b44cce3b56312f2b2c38269d4bbeae72275f35a67c83c665d3dde  csu_top/csu_top_func_TT.sdc
   6942  031a8aa16fb763b4253c1a94236c9aeba9db067cbd7fb0cf8ec0f80e56feb826  csu_top/csu_top_shift_FF.sdc
   6950  fa74ecd6834cfcee9ed46b4b35fdb465259a8ee19991500bac7037dfaabaf92b  csu_top/csu_top_shift_SS.sdc
   6944  67de31f815f5535d5377f05507ae12fba5a04e397f47f5d5390203124bfed02d  csu_top/csu_top_shift_TT.sdc
   44278  f0ff4ce69165580efdd3f52c1c7905abf89a737a49068bdaaf215c87c905a74f  csu_top/reports/csu_top_func_FF.hold.rpt
   62702  0db793818cf6c7903184a041916b653b5f57ae40dd8ab034f871c20566784f22  csu_top/reports/csu_top_func_FF.setup.rpt
   45892  ad28e4fccaa0c65199a72859acce0a17009038d57bac9b30b77d042a3d6c12f9  csu_top/reports/csu_top_func_SS.hold.rpt
   59624  5388da840b543e6a3ca0dd2f88716db2d2f1927d28b482ad57cd7dc710ecc34b  csu_top/reports/csu_top_func_SS.setup.rpt
   64307  3d92ae34680a1cd0536f5af6566ccfb68b5d630982ffa7033b542344f605859c  csu_top/reports/csu_top_shift_FF.hold.rpt
   71835  81d462baa2fe8870fcff7d61033e2b01083095d722d3201b2caad42fbe08426d  csu_top/reports/csu_top_shift_FF.setup.rpt
   65947  c0e5700d5d37c3f6713e2d1a5f37c211f0863e437e4546166ad71f6f99374341  csu_top/reports/csu_top_shift_SS.hold.rpt
   71876  391d74b24f1a73a789f733ff19228eeec54b001e5383659b0c1fecce83e61edd  csu_top/reports/csu_top_shift_SS.setup.rpt
