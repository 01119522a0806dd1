f4de7d150e1fad4f525248b805d55a9b88242e9007c5eafbdad5627b4c2189de  build/nlpt/final.def
4adbf33b69e50b1a5db9a00f7e768e97ece9468c934064eb56bf1997163a77ea  build/nlpt/final.v
ef8663a88aa94edb5bf57bf63ff60b27a6365adbfb5ab99e1a3e206c01a99cd2  build/nlpt_tile/final.def
eeb55502bce078d0e44e0066628c6bd2a68e4f4c047e9e2d216df31d5b536c5d  build/nlpt_tile/final.v
1ad9b379ba774a9da591d09d8afb9adcf0676bbea3c66c5f9dc6b93184fc1fae  build/nlpt_tile/final.gds
