# Release 1.0 (tag v1.0): sha256 of each stage hash and of both final databases under the build folder.
# Written by make release-hashes-record from a build whose release 1.0 stages had the inputs of tag v1.0
# (record runs/eco-1.rst); scripts/check_release_hashes.sh reads it.
85202242e0d38205bc98bb86bff623b0765f7cdc8945195abfcf6af7c1cadade  fabric/stamps/abstract.hash
d5f43ed5fae71845c76ab8489b60dca39be17d2d390995c384f1948d42ba230b  fabric/stamps/cts.hash
bb4cb12afa01cf45b65908c2afcb78bf2635ad297442a8551ec3fab98ac23e47  fabric/stamps/eco.hash
440ab69a4338ded2604123809d98c11c510e86e68eee2c348ef794b94d683f6f  fabric/stamps/eco_1.hash
3723012e7db846df86d5c1e1e12eb86727183b18acdae2812da8650b4096b112  fabric/stamps/eco_3.hash
15053bcb0a29fc0632af8aba793542d1261a12adf13c53bd674ba2acd3327cf1  fabric/stamps/eco_4.hash
4fc02ae6067d85bbbe2373b1d640bc87481e57c8b1318d233232f85c07ed7c18  fabric/stamps/floorplan.hash
7523f8cfdf6f0a55a7bf03b02c29199957dff7dbc34b59c485e24beeff3be5c7  fabric/stamps/grt.hash
b873568ea2a048c2a6abc180324d7926ef85169a42d7da87952f234ff6e243eb  fabric/stamps/place.hash
fcb29b53f4528bf6bbc86a4834e79decb4ac4bab7a8bb83d81608e058476a6e5  fabric/stamps/route.hash
acc89b3bebb1bff8bd450a994c457608353458c1c52d99f39ee1b2126ee3bdee  fabric/stamps/synth.hash
f7d23b5170592b9f5e87f4ba7855b71575bb5516bee4b44fecfe2e75c7c6d787  tile/stamps/cts.hash
00759de38b9cbbc88f80acce9e1ad4271a90fb0c24d7b732da0935098ced1006  tile/stamps/detail_place.hash
290ed8e4ce6e384aad271bd25543107e8df2b0b4ddbe63fef783f0f82600879e  tile/stamps/eco.hash
2a1674d2c0b4fb81aefabef4fae22ba1fbbea3dd3faaca5f97e31b46fb3acdd5  tile/stamps/eco_setup.hash
426e7644af0d592157998fe5e70893583132b22cacd2c4237d0a62bbafadb657  tile/stamps/floorplan.hash
1b2f67a219bc7766bb881959f4a7758f99329b258b9dbc7f4b9de3e82efe50a1  tile/stamps/grt.hash
170b394615d7fbb0b623d845add6eb84a62b7b83bbc08491cb7f2b8285588742  tile/stamps/place.hash
a30c91e4698d8092bfd7512b1d78e6f638a1f693999154e1c52730645ff425ee  tile/stamps/route.hash
9b67ec72aaa93aa89fdb052606b98c7ecd73e66038a98b705ae8215cf49f4f4d  tile/stamps/synth.hash
76fb003b40efc74f3def6623298b82ee36489a1a7dad25b3e16bfe904f694a13  tile/final.odb
da44311dbd5d3fb785027f70ce7dd5ee5a15b2aa030038f9a60013d56027856c  fabric/final.odb
