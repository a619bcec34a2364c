# release 1.2 databases, written by make release-1.2-hashes
c9fe09f7eb5193fa42c8cd8aae2f89ccf22317529bceab08e240fb0c34374bd6  cfe_slice/base/final.v
2db6f1c92ac9a1e9b42d8504494dc75b5c1467686c53af5cf3d951510698a358  cfe_slice/base/final.def
e430c53b7f1ba2bebc77363cf1999b9c2d31e3dadfcbf6d15579aafcc2d9bc5a  cfe_slice/base/final.gds
c9fe09f7eb5193fa42c8cd8aae2f89ccf22317529bceab08e240fb0c34374bd6  eco/cfe_slice/final.v
2db6f1c92ac9a1e9b42d8504494dc75b5c1467686c53af5cf3d951510698a358  eco/cfe_slice/final.def
e430c53b7f1ba2bebc77363cf1999b9c2d31e3dadfcbf6d15579aafcc2d9bc5a  eco/cfe_slice/final.gds
d61e06fa14872e90d6616bcd33d982cc3ba863b8dfc74dda1d34f49ee4165203  cfe_top/base/final.v
076e0287788e6b72f677404502fc3ee5ba50102489cbd971798271f4ef3efc8b  cfe_top/base/final.def
4ab3c973f5a179feffdc397aef1aa00fa230c122c692ba5c7e67ad8121434a9a  cfe_top/base/final.gds
d61e06fa14872e90d6616bcd33d982cc3ba863b8dfc74dda1d34f49ee4165203  eco/cfe_top/final.v
076e0287788e6b72f677404502fc3ee5ba50102489cbd971798271f4ef3efc8b  eco/cfe_top/final.def
4ab3c973f5a179feffdc397aef1aa00fa230c122c692ba5c7e67ad8121434a9a  eco/cfe_top/final.gds
