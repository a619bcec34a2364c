# release 1.2 databases, written by make release-1.2-hashes
371b36ca09640e79410df83308ff24804f6d0386fcc3f9f07a17652fca6034e4  cfe_slice/base/final.v
8a877c3802bc467e6380c0f80425e08c7b85feaa1cb99f20345b19bc27951320  cfe_slice/base/final.def
e1fb61bcb7b1a7990bdf4507e1c096023d0c97ab9ccd78f67c7b75f11fee670e  cfe_slice/base/final.gds
371b36ca09640e79410df83308ff24804f6d0386fcc3f9f07a17652fca6034e4  eco/cfe_slice/final.v
8a877c3802bc467e6380c0f80425e08c7b85feaa1cb99f20345b19bc27951320  eco/cfe_slice/final.def
e1fb61bcb7b1a7990bdf4507e1c096023d0c97ab9ccd78f67c7b75f11fee670e  eco/cfe_slice/final.gds
07645e2fb7ccb8ee284c16f7ad2e95e8d386dd954b352a5db7b162c8e31ba302  cfe_top/base/final.v
feb322b5d008e7e36ec753f60138cf4186d83c45b0ae61274fa8b9a0af712230  cfe_top/base/final.def
15a85db3a45f8d6639314dd48d40ebe6ab488af2d8dc480cd1f9fe679bc66043  cfe_top/base/final.gds
07645e2fb7ccb8ee284c16f7ad2e95e8d386dd954b352a5db7b162c8e31ba302  eco/cfe_top/final.v
feb322b5d008e7e36ec753f60138cf4186d83c45b0ae61274fa8b9a0af712230  eco/cfe_top/final.def
15a85db3a45f8d6639314dd48d40ebe6ab488af2d8dc480cd1f9fe679bc66043  eco/cfe_top/final.gds
