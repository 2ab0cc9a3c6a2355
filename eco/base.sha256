9be2b9f5b90366b372606009da2954af6071df837f763e8984ae6b4938bcf4df  final.odb of release 1.0 (commit ed41773)
