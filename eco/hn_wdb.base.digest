# base layers of the base that the metal-only revision starts from, written by scripts/base_digest.py from build/hn_wdb/route/final.odb of run 44, make final of commit 11d6d61
sha256 5c78a17c102a77707b002db4dc4c28ed93a1c2f895c61405251456f95c3ffaa1
cells 294246
fill 238266
spare 493
