090cb5e0804fbb7cb155a89368cf86765f8f00841187ddbd0c346773054c2efd  build/pa_lane/final.gds
23369106fc9f7ccd52a8284c54858d9b5098e8859a51df328362b1a92473e82d  build/totana_pa/final.gds
c3c0d56d9679cb6886f7fc40b2301dbf9bb96dc3f0c00f3ba0300dfc27e517b5  build/totana_pa_eco/final.gds
6361259373e639e1c7e7fd9d4eb239711c9cdde6c0a1fa3ba58fb9f0439b88d0  build/totana_pa_1_2/final.gds
