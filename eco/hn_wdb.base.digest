# base layers of the base that the metal-only revision starts from, written by scripts/base_digest.py from build/hn_wdb/route/final.odb of run 50, make final of commit 2363451
sha256 6930968be9563791777960d28761a911558cf79ad38877802e455f1b755818ab
cells 294092
fill 238064
spare 493
