# a record of release hashes with one stage hash changed since and one database missing
871069d77f308465e9a0ae11161952ccd84be729a92ec5a7876518fa64c8d419  tile/stamps/synth.hash
1170c8939638387ed45a0d39fa66b9cf4302208f2192e7d2ffefb1b9e2a620af  fabric/stamps/route.hash
6bbd052ab054ef222c1c87be60cd191addedd24cc882d1f5f7f7be61dc61bb3a  fabric/final.odb
