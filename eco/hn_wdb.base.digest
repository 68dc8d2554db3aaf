# base layers of the base that the metal-only revision starts from, written by scripts/base_digest.py from build/hn_wdb/route/final.odb of run 47, make final of commit 33cbdde
sha256 bc824cdac6a9940e4355e63a9b147e8a6a3b21c83fd09de9b9fede57664762af
cells 294238
fill 238254
spare 493
