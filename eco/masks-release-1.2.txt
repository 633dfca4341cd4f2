# written by scripts/mask_layers.py from release 1.2 GDS (commit bf12976)
# top madura_ldec, database unit 0.001 um, tiles of 200 um
# layer	name	shapes	texts	area_um2	digest
1/0	Activ.drawing	3515088	0	1592542.067250	c66d6ce986c4938e9a97d5e1a27638b63a1c8e6e1b43ef0c81a66ca6930156f8
5/0	GatPoly.drawing	2818563	0	1034618.707075	e4bcecdf2da06aa6c7cad9bcf7e3e572ed86bc43fa692d3cc35407b9aa10a269
6/0	Cont.drawing	10933356	0	214992.976000	2e7342b6c38849acc51673a963027bfe25634b031bcc3f36c373661ccaa6f378
8/0	Metal1.drawing	4829810	0	1632579.282325	2a3b7f653113ba8c04b76f01eee4116fcf43e98ff08b2def80590d0509c9cd03
8/2	Metal1.pin	745772	100258	446983.394325	80a8a3732be5bd13d605abe3311585b91444e9a9caf1ef7c42c13d12b2785968
8/25	Metal1.text	0	637063	0.000000	25d8cca791003f86612ae57c8c074c0e967177f8de4b7b36424f640a3e1f714c
8/29	Metal1.res	238	0	37.128000	6e27f7461f92f560fa51ca99583782ee7555c5fd74059d6480e6082f7ad47041
10/0	Metal2.drawing	2758739	0	566335.789000	1d6d2711491fe2a01469f4fd0db11fa910ab8c119b236ba2dd9e23c61efab59d
10/2	Metal2.pin	1811713	2204	146976.686000	9b8bce8259def325e91f7ffd1170ef4dee3820a76e78f126feaab9cae11b7e53
10/25	Metal2.text	0	1128797	0.000000	a458d8871781b0982ddcd86c9b45a128dda3f2f697efa8747d8b521606df1303
10/29	Metal2.res	344196	0	41308.272000	a845a68dff7722e0618da287e6910b5436a933c1257c75da5e7747d8c0672c5f
14/0	pSD.drawing	792640	0	1930636.686825	4cda6cd4c84f7f99f64e0fb0572ab1fc9bbd2ffd99739cf32851650819a039e5
16/0	DigiBnd.drawing	171972	0	916419.794950	7e29e4d5a89b07fd8846fc07122dce649c54ce5e0277173e986b0a265c239ce6
19/0	Via1.drawing	1922964	0	43632.337200	2dd93fde7e52acc4be0d41e5ada74373516f7054a37c42a6e81de82f2d7e0da5
25/0	SRAM.drawing	141264	0	525997.770750	6ef02723390309fdec24d267d467d81be237cef21383db1a0e69defb0e0ab3c7
29/0	Via2.drawing	1058438	0	30120.612600	3bc420b0eea405240171d103a88c811703595c2ed8bccbee279baf75017ff937
30/0	Metal3.drawing	1142427	0	644073.613100	2bd30fdb6c127772b84f3bb8d9277f900394421c2ff4ab9fda9dcfd073b30968
30/2	Metal3.pin	955271	6656	80486.690200	7aa07105e5edff7f1e0d051d49e8de5c2fffaad5dd1b6123f67466323f090b25
30/25	Metal3.text	0	597495	0.000000	23fd5b8d53562d8ae8e72545b7bb058aa08ee528e78d56686e088c63b98c2355
30/29	Metal3.res	175488	0	21159.936000	ea23d6cf363f82847e46cf46c2a59b048c96fa67057b28348a0dedff8812d72a
31/0	NWell.drawing	512557	0	1958534.446650	1966a0a74006301628b17fffb9304189a7ded6f9885d3425d1260b049ad666e2
49/0	Via3.drawing	540411	0	19255.270700	6eb89d2d31a711bf5357b5982726ccdc40ab7b695e70333266151d8730c9cebc
50/0	Metal4.drawing	179750	0	628545.957650	919b5f62f2d134d9bf76ad61d38f27b1c671b5dd54868891886043d844b69746
50/2	Metal4.pin	1360	0	437825.121600	24f8d804c422def78930d3d146f6b0032153b9c9e9ad4332f11c52158c1f0323
50/25	Metal4.text	0	1360	0.000000	3feeaecbb03ee00c51ebc5baf45272a4b4f26be878ac1c83c2f5cbe1905981f4
63/0	TEXT.drawing	0	1787124	0.000000	e55a2d2aac92f6bb6234124181cdb33f315bd63ae000ff351ec418804c2452d3
66/0	Via4.drawing	258657	0	9337.517700	4fdb9ced40c39a205240cf4c9ff7b0c074d8f51e373cb5c3d4dd9729dae8df85
67/0	Metal5.drawing	78339	0	327626.943400	9733e2eb791ba763555bb7626398f25be83996b6ce8900b689bde9616afe7438
125/0	TopVia1.drawing	23310	0	4111.884000	e92355b33ae69667f37bc84eabd8735a9069d4091405d351654eed4c8c3f64a6
126/0	TopMetal1.drawing	11779	0	233437.644000	ef24ae1ae5d0e626d7f4bb486ddee56555369e503ed1d94a201c86189acc6050
126/2	TopMetal1.pin	62	0	233437.644000	ef24ae1ae5d0e626d7f4bb486ddee56555369e503ed1d94a201c86189acc6050
126/25	TopMetal1.text	0	2	0.000000	303ec7994bf4cbcfc01fb7e74103c20f097fa557833be52984e3a533ea1af42a
189/4	prBoundary.boundary	211125	0	4071805.718400	b1d2d961b000dfed77d1b5ae588c21a5a33d8fb679b43be48387ab199594b2e5
