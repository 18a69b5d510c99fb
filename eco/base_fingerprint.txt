# fingerprint_layout.py format 1 of build/final/tnr.def
# def sha256 e8e2ca543b2f2d92f5355fa156991c44b55f41bd7a76ac4128ad2f12988c119c bytes 83396389 lines 1422739
# layers and vias of sg13g2_tech.lef
design tnr
units 1000
die 0 0 2146080 1334340
rows 349 sites 1040601 sha256 0c4d4e46b361bad6d3ec83d870e6f4948ce2be52c66fc203ad0dc54c724c6725
tracks 12 sha256 832cfe728ecf3caf011559a91cd0da18197550e006c449c72c5fc2d323e86599
gcellgrid 2 sha256 cbed45f08be466345b3960123b904aa51caafc695982febdbf7717ed096a26d5
section GROUPS 2 sha256 1de0f60d60a803d66761d1690439929e532b0751fbb4376fa5b3ee201538fa41
section REGIONS 2 sha256 dbaa34a59e892ea20ed712c3b5040f5da46e9667a9ca5651dcf572f13d705d37
section VIAS 8 sha256 cce5efb8676ee967913c357f3ad6573d0843f5fd707c9ecc9aca5f1876bb455d
instances 146614 sha256 e02e9bbadd18e9ee048b61d9b799b49fb9acbf5181916328a8bba16a638c1ad5
instance attributes 32374 sha256 3e1e740167ddaac76eb4189c82026f9cfc98b732ec6ad70a269abb0597afca12
master RM_IHPSG13_2P_256x32_c2_bm_bist instances 8 sha256 5be3512bd5c4d4b41fe2db2d9ed436d4a51eefe902e789b4b58bd5c264c49c25
master sg13g2_a21o_1 instances 511 sha256 9fccc26613a47e73f13a06216502bb5cce556dbeca6ff94e6022b9cc4c4cb1dd
master sg13g2_a21o_2 instances 4 sha256 d8267ad54f3ab7c48fcb25b45cd5ab35dd49848350126191c2aaf09dc7257c0e
master sg13g2_a21oi_1 instances 1203 sha256 df5692e8417886d6b35b1acbb059825d587f3696acfa61b416d805b1abb505ca
master sg13g2_a21oi_2 instances 11 sha256 25da211113ba8709c1067af4e3dc1984b33993cdc0b28ec5b49ab75342c45c48
master sg13g2_a221oi_1 instances 282 sha256 e6239e9f879b6abc9bf78ed8c8adec7bc4f497ace0675c3218d99a041d64911b
master sg13g2_a22oi_1 instances 5412 sha256 d6bfb203e3de25912b2670314a84f3583fd1439f00a1aa39d14564d6b285eb81
master sg13g2_and2_1 instances 432 sha256 6f1d3e0e86f0559e8f9bc60737b34aae5d7f9f0fe71727f98c78eb575a126c7b
master sg13g2_and2_2 instances 6 sha256 5d2dabbfbc8061f24323a2d5be3ce458bebe662836b897801c8f060b0b4c7bf9
master sg13g2_and3_1 instances 11 sha256 2ec7ae529a0a98be4a45594d67ca8a2d4f501a0a11f189ebd2086f5f1c8dbeac
master sg13g2_and3_2 instances 5 sha256 003417dd40574800a17f4ad06798a7aace82c9c122d9001d8f0a423ca742fb0f
master sg13g2_and4_1 instances 34 sha256 0ac40a2ec766dc3ba269ace57d811333107e4ecc494fa2c0e6bb4bc59bdceb2c
master sg13g2_and4_2 instances 1 sha256 c76d638424232ef5813ac801105c0fd1292ca7cb52cf56876b6133bf1b931ebf
master sg13g2_antennanp instances 76 sha256 e9198cd7e9ea5a25529979629aee690e0c7bf3e0f2d6f11dee460b0ab48c4d76
master sg13g2_buf_1 instances 4332 sha256 270d4a8ed0c68306101b75c0b551117f3afdbabde8cfb1bd2c30c7f7b873e999
master sg13g2_buf_16 instances 38 sha256 c425c07536b9d6d3551d11e6ce44eb9a456cc125de7995a930057a9908c4bd50
master sg13g2_buf_2 instances 435 sha256 d685e297a610240a43cd236e3569aa13eb6d65cb15f464ce191ebf3392eb600a
master sg13g2_buf_4 instances 446 sha256 8f17cc56f2335957ca4d1c2e5f977b01722ccdd32dde634f1287c74a69867ef5
master sg13g2_buf_8 instances 147 sha256 aac78fd72456d4d56be36f9ba1c0cf480af5edc8d959b7c5605b39ae2173a1c5
master sg13g2_decap_4 instances 7786 sha256 390b21665962cbd3a9c9c1e4ed2a908ddfed9acf4f8da5cc551a2bd9589e9580
master sg13g2_decap_8 instances 75811 sha256 990564524d6f8e75d51e3e802c67cacc443ef8ccb3f7667f3185a86e02086802
master sg13g2_dlygate4sd1_1 instances 17 sha256 e503edb3ea8a838b61bc0abaf318dabef3afc060ff410c6df1cccc6cf7434efe
master sg13g2_dlygate4sd2_1 instances 202 sha256 f6b4a86e8b0e692979f2dddd34a3feae9813632f056f095192092c5258a8c69f
master sg13g2_dlygate4sd3_1 instances 182 sha256 51c64d5ff9e222693f7c469b47196760ce8351de221ffddb20cb59f323606528
master sg13g2_fill_1 instances 11335 sha256 e4fc260c5b482ea3654282530e49642e682af6617e1f4b9bc68c460db14809c5
master sg13g2_fill_2 instances 9063 sha256 94901f52d57dc94b150a44fe4a342061dc8d0c20496b9cd1adb6fc2422457e91
master sg13g2_fill_4 instances 258 sha256 fd343bcafa6a01432dd30cecf36780e730d31434f7756b6a8695ae604a95b3de
master sg13g2_fill_8 instances 21 sha256 1e86f99f8eb505ab2452be582af09a60617e674e1158af4545690446481e7f42
master sg13g2_inv_1 instances 5925 sha256 12068662bfb0775ab678a41b6be17176c91fcea2b82f635a31ddde1409ad5f46
master sg13g2_inv_16 instances 10 sha256 6e1b33a7b992d9adf3cf4be62639aab0a27f016649a256f266ff93471cb84047
master sg13g2_inv_2 instances 1221 sha256 8bab0bf8039a97ceb53d560218666cfb0eabeeceece71de5f1d338f47718ee5e
master sg13g2_inv_4 instances 381 sha256 b4658f852a6ca48e4b7457d178a49220a8298754c6690f7fad467d1aaf037ff0
master sg13g2_inv_8 instances 84 sha256 80d5d59b95aae395ef5269d6068780616b2d0a76c2a3a1c93557c6aebf79e287
master sg13g2_mux2_1 instances 40 sha256 86eaba802c7d391430d61ae7fc11d579fea0b5b2721013ebbb4e25a9535ab054
master sg13g2_mux2_2 instances 1 sha256 eb16b3fefa8d594a2685e480ff274782ad173d46a6b584bdb5ae1ab81329b385
master sg13g2_nand2_1 instances 1815 sha256 bee6f2d9c964b4280e42fffad3a681c0258fc4c06f13ba98e7d91b741a89179e
master sg13g2_nand2_2 instances 21 sha256 8d4b20213d0ca8328b180ec2a9736c5e2c610bcfd92bb82a5ea0007090118371
master sg13g2_nand2b_1 instances 404 sha256 5e4e1ffaa91345010fe2822357166771e117fa3bf76e8c22fead84df623e6876
master sg13g2_nand2b_2 instances 6 sha256 e6ea9cd650a6fe0d17fb71d857052225fb22b48b629db0763fba5307999080d6
master sg13g2_nand3_1 instances 128 sha256 2f03807ba0ddbe945e2e2d2d87a931b8391765026af5f4e2feedb84ffd80ebd3
master sg13g2_nand3b_1 instances 26 sha256 60a0fdc7edcf53d96164397529aac7a139887850c7661261216ed7f5dc55b2db
master sg13g2_nand4_1 instances 702 sha256 7acf0d7c760eb2a9a3de1bbf82e92a3acf57db3f6627157375646719ec6d81a8
master sg13g2_nor2_1 instances 1244 sha256 0cc98d5e3ccdd96ea221985df215eb2e793372ea4a210c0e9e988de969340fdc
master sg13g2_nor2_2 instances 44 sha256 f6d3c81b0d137ce077e9b63d962c5a8583c42189d7176ec13c9a0688afbbf94d
master sg13g2_nor2b_1 instances 444 sha256 d7ab0fe39ee9f9c320476d7d2cbaa790939e124af13adf0b8df661955c4019ec
master sg13g2_nor2b_2 instances 8 sha256 4efa378b728d4e0343621c6651c5ebaf8891af61c10752a03b8d1142458bf568
master sg13g2_nor3_1 instances 95 sha256 713c91afd4f78792ec1bfd5f93e7e56093c318df20696eac42f1d5830c6fe169
master sg13g2_nor3_2 instances 4 sha256 2bbe55e67d3372f1555f181724809e6ec2e5142a07661c8e2898523324d364b3
master sg13g2_nor4_1 instances 53 sha256 842530174496097fa55443424495a150756053c436a85b4b1602b2173cc7f1fd
master sg13g2_nor4_2 instances 3 sha256 0a9cf909b0d8ee3af3c802575a3ff4767c0c0622a54be8c5f3c3b1ec3907fac4
master sg13g2_o21ai_1 instances 2368 sha256 0fa1babe8a4c69e2b2fae05893ee0f48ba184be781c6318c445cd09beb6acf22
master sg13g2_or2_1 instances 236 sha256 a06e7710e4b915270839b4a3125afb97368c35f204be0db2d99d5c4e940bca95
master sg13g2_or2_2 instances 2 sha256 82b81032f2e06325fb56e63cfddec087f3ece1af933d3a72df5ec8956522cead
master sg13g2_or3_1 instances 4 sha256 0aee25bdd1005aae1d1991b5e92aa086d97151a5497796a836832f2348215764
master sg13g2_or3_2 instances 1 sha256 b5a9a83451c6788752ed023747af9dc736193e8c32448a3a15f0326a31af7534
master sg13g2_or4_1 instances 48 sha256 6648f2d664f59c3870227523618da90f0bd8010139eedeb6c21071ed4ba65802
master sg13g2_or4_2 instances 54 sha256 dc38b2d9b0f86e61ce03c4fea7b6371ccdd073c3da6fb322f56194380979b45d
master sg13g2_sdfrbpq_1 instances 7779 sha256 289ebda529ee472afb9e7eebeeeb74324ee38e5e357156fc363d44ab498481e2
master sg13g2_sdfrbpq_2 instances 1 sha256 9b96c4eed084bcf2cdf65e9b29297ba10255c06bbfc168809d4710643dbbbdcf
master sg13g2_slgcp_1 instances 214 sha256 d0f5764a448d5bfeea29d8e792c3996e552f6c3e0428b41e78b125858f70cc91
master sg13g2_tiehi instances 315 sha256 1ceff2ec42939b315a0ce689a108a69ccb87a4444986211b630d39cd1b6fe40d
master sg13g2_tielo instances 1941 sha256 19ea607caac1518821a7fa7c1e2d9742f8e112c5b6b57b13a92f1efa94c1e494
master sg13g2_xnor2_1 instances 1730 sha256 81ece7a8a751b56efb482ebd1332d8d7bfe4e461cbae10e43a30902fa4e3d6f4
master sg13g2_xor2_1 instances 1193 sha256 8a5d376fb798e7ea54b35c8cbe8543418434ba748d35907d6d2155ad905bbf2d
pins 843 sha256 1f4e434d79d99ba49ec7b03d00deca2bc16e99083ccbfae64dd8bc203e9a24d8
nets 42840 connections 153611 sha256 2ba90b5a4a5aa409e8c4da2975e1003e51428d15972b4e41d978754e1bfaa836
nets attributes 85408 sha256 fb7989c0aead3544553637c1c7b3f50103a0e738c5a7e5d6d7ff0b1f0150818c
specialnets 2 connections 7 sha256 3c653bd8fef7784b5860118bce48a110fa883c6dfeca4dc119606d7f76f3376e
specialnets attributes 4 sha256 761aa6d61e1306ee35f69f6213404c45dc58e64415a70fee0bf1f89281177235
placement blockages 10 sha256 efdedbf418328a0a7273ac5805ed1a0cc99855e8b4d3291f900a7538f2e2df09
layer Cont shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Cont nets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Cont specialnets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Cont fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Cont blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Cont shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Metal1 shapes 166853 sha256 3a82ed6fda72b51cf8a167188fe354af5ec3fafb8d4bdf66d10ce19b53c5c6be
layer Metal1 nets 149786 sha256 5fa4602c285d01f1a9c6fde98136bbda68c243005abfc2b4981be5035d1f4d5a
layer Metal1 specialnets 8769 sha256 18264d53b188f66d1306f45cce6737cb2b0e6e4b850b769e757cbc8513e0ae12
layer Metal1 fills 8298 sha256 674fefa740cbe6fcdb0a30f3e3e9178d5c68cec83afb73f80f92a9509bcdf070
layer Metal1 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Metal1 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via1 shapes 158205 sha256 8063eb69a020df4c87e145490ac522b11f4e113cce7556455e7fd8fa755b6238
layer Via1 nets 149786 sha256 5fa4602c285d01f1a9c6fde98136bbda68c243005abfc2b4981be5035d1f4d5a
layer Via1 specialnets 8419 sha256 ec6d7a7d41c5f0474e6c0704bb704285d1dc826710294c16c7a7199c7e14c45a
layer Via1 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via1 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Via1 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Metal2 shapes 621309 sha256 b931d7fafe3538d4bcab9d992b8f2d425df59b3b6894ed1f8065e0d200b64583
layer Metal2 nets 511312 sha256 630c8ef131fc154290f33fb69e00e5f647342330e3a580413c1ad64fae9cc1ff
layer Metal2 specialnets 16838 sha256 26c7a2b752e5e22d737f89d80055c9f66a2efed7ef77c35c5689b446c51a1bfd
layer Metal2 fills 93159 sha256 8611b7487e1da7e30158f464621ff96a13f930d74dfe4afb2c567e9dd07cff22
layer Metal2 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Metal2 shapes 377 sha256 748856136adb525f1f82d5583adc553e84cec4f85da595722304dd110c02c1f8
layer Via2 shapes 149242 sha256 5c790a73b05da925ba3aeb2f50e20933716a39700f41eff5f9032f53500a402f
layer Via2 nets 140823 sha256 c4132bede9d61a06ea4e08cf77eeb34e53094611b787e4b0c64693e67a47633b
layer Via2 specialnets 8419 sha256 359906af8bc0bee1e2f7ed8e924a1aa4e6fab9bb1dba358702bd44af328fb089
layer Via2 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via2 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Via2 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Metal3 shapes 395209 sha256 717a18437fe83708f45ebacc3024e29c1cdd249735a4bd4e2962c1ac3b1f940a
layer Metal3 nets 300548 sha256 6b77e3e28a0bea4eac642de4d0e99ad4860ce48981c2b55dc58a4c4e1f495692
layer Metal3 specialnets 16838 sha256 cca40166330d0bf944e6b261cd2153419a25d61d2d4c37ae6201d25fcce81252
layer Metal3 fills 77823 sha256 f14e6be12d8d1723324d4febb71d4eb128a1b8bec71da235c8c78327e198b882
layer Metal3 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Metal3 shapes 464 sha256 703a46eb57408664de5404b92737aeaeda0558985448f7e2fd75733397790ad2
layer Via3 shapes 43792 sha256 7d657f905caa190a4ebcc1f54de7ef66629835617efba6b01aacc8f5252c702e
layer Via3 nets 35373 sha256 5971588f656a14e5781a3c92f9f7ff916a41370777a6f787d2127ff4343e3fd6
layer Via3 specialnets 8419 sha256 efbfc42eaac1c7e69401b3f87a2a97f66f52765d789ecfeda31deeaa14b5706e
layer Via3 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via3 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Via3 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Metal4 shapes 211213 sha256 1ea2c603853dce74904ac076504c6b43b89dd9d758a1b9ec7be081cb394537c6
layer Metal4 nets 97528 sha256 e4b1f29f9bfa70d37ce9566aa15e6994040e8ca017a2d9d4f62945bb3d2d49c2
layer Metal4 specialnets 20550 sha256 59dfed59f25a6fc75cefaf26dd0277f188018628afcdb86447ff7401f92ba5c9
layer Metal4 fills 93135 sha256 e8bb0bfcb8e0a91e368d9c5f90adcadd7fb524ecf5b329d269b3774b0fc3e5df
layer Metal4 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Metal4 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via4 shapes 33547 sha256 5d19b7fdf21b6224333795eeae2d1856b605459f57ce5b6cf784b64dfccf3398
layer Via4 nets 21416 sha256 aa42c348a230d6d9de0e69da4b1c3a3477fa09a60dc423e8e30df339a667dbb5
layer Via4 specialnets 12131 sha256 fa7beeec6ec61708cb1c8f952ab7e7ff4fee5f600a944add5ae85734e4adce22
layer Via4 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Via4 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Via4 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer Metal5 shapes 201908 sha256 d04f0d55171d08a28c56665092777ba7616e63066969029e31a880c117f7347e
layer Metal5 nets 45444 sha256 a69c94a720f58118fa3b22f61d63a0fe96352efa439f70e41c67f1c118d28d9a
layer Metal5 specialnets 30169 sha256 3d246962a5d7b667c34e69354d7a3baba53e47fbbb53836640f524da6070b9d9
layer Metal5 fills 126295 sha256 9e5a6f7dee6374b14ac18f6f2f372b63a179609b75deb8fba8e5fbd009df1e19
layer Metal5 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin Metal5 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia1 shapes 9523 sha256 d2cdcb8bf00fa6392566ec1d0be0fa39295712632e34f0ad3a2aad26c6a59393
layer TopVia1 nets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia1 specialnets 9523 sha256 d2cdcb8bf00fa6392566ec1d0be0fa39295712632e34f0ad3a2aad26c6a59393
layer TopVia1 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia1 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin TopVia1 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal1 shapes 23834 sha256 a5004ea1f24f8b99dac0c20111a93428f051ae8a6443cbbc069bf8cd34584345
layer TopMetal1 nets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal1 specialnets 9593 sha256 764327fe39aa525c3b187f6690868fb6aab17ab74461f54767e0c83f5d9c82d4
layer TopMetal1 fills 14241 sha256 96b9ea92eca1edd66d8d31cb5ec8002106d9dbc30e3a72093c55afd1cb8088ee
layer TopMetal1 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin TopMetal1 shapes 70 sha256 b814cd4c42454cb7419e5650f6182ab73c7799fcd1d154665168c8c78598daca
layer TopVia2 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia2 nets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia2 specialnets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia2 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopVia2 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin TopVia2 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 nets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 specialnets 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 fills 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 blockages 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
pin TopMetal2 shapes 0 sha256 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
